Rebuilding release 2.1 beside the derivative's limits
=====================================================

The lock now holds signoff/pqi7.limits.toml, which the commits of the
older releases lack, so their rebuild fails the lock check before anything
else runs. The README's rebuild steps copy main's signoff/*.limits.toml into
the old checkout first. We tried the first steps of the release 2.1 rebuild
in a clean checkout of e0ea1a5 (/var/cache/rel21try), with the limits of
main at a0bc830:

.. code-block:: text

   git clone REPOSITORY rel21try && cd rel21try && git checkout e0ea1a5
   signoff run signoff/pqi.toml --only lock
     FAIL  lock         1 of 2 items passed, 0 s
             fail files: 1 of 3 locked files are missing or changed: signoff/pqi7.limits.toml
   cp MAIN/signoff/*.limits.toml signoff/
   git status --short
     ?? signoff/pqi7.limits.toml
   signoff run signoff/pqi.toml --only lock
     PASS  lock         2 of 2 items passed, 0 s
   signoff run signoff/pqi.toml --only lock,design,bench -j 4
     PASS  lock         2 of 2 items passed, 0 s
     PASS  design       14 of 14 items passed, 4 s
     PASS  bench        16 of 16 items passed, 11 s

The copy adds the one file and changes none of the others, since the
nine-tap limits are the same since release 1.2. The rest of the rebuild
(``make signoff`` of both outlines with their ECO levels, the views and the
release runs, about four hours one sign-off run at a time) was not run
here; run record "Release 2.1, pqi" gives what it produced from the same
commit.
