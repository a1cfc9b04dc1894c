CI with two levels side by side
===============================

CI now runs the nine-tap base outline and the derivative at once. The steps
common to every level come first (the model's cases at both kernel lengths,
the macro Liberty and its self-test, the revision wrapper's bench, the
four-state run). Then ``pqi`` and ``pqi7`` each run sign-off's lock,
design, bench, coverage and mutant checks, synthesis, placement, the
equivalence of the placed netlist, the early check on the placed DEF and
the floorplan check, with four threads for the sign-off command and the
layout, in two makes side by side with a log each. The early check of
``pqi_rev2`` on the synthesized netlist follows.

Measured on a clean clone of 5d6b9c0 in /var/cache/ci25, with
``env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=/nonexistent``, on this
machine (15 cores) with no other run going:

.. code-block:: text

   ci pqi: 6 passed, 0 failed in 405 s
   ci pqi7: 6 passed, 0 failed in 376 s
   ci: early-pqi_rev2 passed
   6 passed, 0 failed
   real    8m5.155s

.. list-table::
   :header-rows: 1

   * - step
     - ``pqi``
     - ``pqi7``
   * - sign-off's function checks (bench, coverage, mutants)
     - 233 s, mutants 93.3% and 95.0% by the design's bench
     - 220 s, the same scores
   * - the whole level
     - 405 s
     - 376 s

The whole CI took 485 s. The CI of release 2.1, with one nine-tap level
and the bench of its ECO level in series, had taken 618 to 626 s. Synthesis keeps its own eight
threads in both levels, so for about a minute the two levels ask for
sixteen threads on fifteen cores. The time of the CI run at the landing
that adds ``pqi7`` is the one that the landing itself reports.
