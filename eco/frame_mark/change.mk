# The trial change goes in on the spare cells alone
ECO_MODE = metal
