# Registers of the release layout that the patched RTL no longer reads: the
# top byte of beat 1's holding register, which the sequence and loss take over
u_recout/high_word_q[56]
u_recout/high_word_q[57]
u_recout/high_word_q[58]
u_recout/high_word_q[59]
u_recout/high_word_q[60]
u_recout/high_word_q[61]
u_recout/high_word_q[62]
u_recout/high_word_q[63]
