The MIN_AREA ECO, pqi_rev2
==========================

The same change as in record "The MIN_AREA ECO, pqi", on the routed layout
of release 1.1 of the second outline, signed off as the level
``pqi_rev2_eco``. The runs below are on commit 1b20d23 in the working
build of this outline.

The edit list
-------------

The miter finds the same 142 changed points and 43 new registers and
gates as in ``pqi``, since both layouts carry one netlist of release 1.1.
The cones are cut at this layout's own nets, so the list differs:

.. code-block:: text

   eco patch pqi_rev2: 142 changed points, 43 added registers and gates, 595 copied cells,
     306 dead cells, 638 new nets, 553 nets of the layout reused
   PASS eco patch pqi_rev2

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - ECO
   * - cells added: edit list, repair
     - none
     - 752: 639, 113
   * - cells removed, resized, moved
     - none
     - 306, 0, 0
   * - nets rerouted (sign-off's frozen figure)
     - none
     - 1,931
   * - start nets whose wires changed (other pins, moved by the router)
     - none
     - 873 (819, 54)
   * - setup at SS
     - +59.8 ps
     - +59.8 ps
   * - hold at FF
     - +13.0 ps
     - +13.0 ps
   * - shift, setup at SS and hold at FF
     - +3,311 ps, +13.0 ps
     - +3,272 ps, +13.0 ps
   * - mean clock arrival, ``clk`` and ``axil_clk``, SS
     - 456.6 ps, 468.7 ps
     - 457.1 ps, 470.1 ps
   * - mean clock arrival, ``clk`` and ``axil_clk``, FF
     - 274.8 ps, 284.9 ps
     - 275.1 ps, 285.8 ps
   * - IR drop, VDD and VSS
     - 1.06%, 0.55%
     - 1.06%, 0.55%
   * - power, workload at TT
     - 61.2 mW
     - 61.3 mW
   * - cell area, wire length
     - 10,577 um2, 539,538 um
     - 10,623 um2, 559,023 um
   * - scan chains
     - 15 x 836, 1 x 389
     - 4 x 839, 11 x 838, 1 x 397 (967 shift cycles in the shift check)

Sign-off figures are from the whole run ``build/signoff/pqi_rev2_eco-full``
(``make eco-signoff``, SIGNOFF PASS, 29 checks passed). The worst setup
and hold slacks are those of release 1.1, on paths that the ECO left
alone. The worst paths through the new logic (``make eco-paths``) keep
102.6 ps of setup and 18.2 ps of hold:

.. code-block:: text

   eco paths func SS: 628 added cells, the worst max paths through them
      slack_ps  start point                              end point
         102.6  u_blob.newest_frame[3]$_SDFFE_PP0P_/QN   u_blob.u_table.push_record[15]$_DFFE_PP_/D
         242.8  u_csr.g_counter[5].u_counter.count[0]... u_csr.u_slave.axil_rdata[0]$_DFFE_PP_/D
   eco paths func FF: 628 added cells, the worst min paths through them
          18.2  u_blob.min_area_previous[4]$_SDFFE_PP0P_/QN  u_blob.u_runs.ev_sum[27]$_DFF_P_/SI
          20.9  u_csr.cfg_min_area[0]$_SDFF_PP0_/QN          u_csr.cfg_kernel[163]$_SDFF_PP0_/SI

The repair took 113 buffers in one round. The views of the ECO layout were
written and read back (``make eco-views``), the LEF has the pins and size
of release 1.1's, and the tightest port margin of the SS model is 31.9 ps
(``rec_tvalid``), against 54.3 ps (``rec_tready``) in release 1.1. Both ECO
layouts' models agree in clock insertion within 7.0 ps at SS and 13.7 ps
at FF (``make eco-views-insertion``).

The own checks of ``make eco-signoff`` ran on the ECO layout with the whole
run's parasitics, and every step of that ``make eco-signoff`` passed:

.. code-block:: text

   PASS scan shift: 16 chains, 12971 flops, 967 cycles at 10.0 ns
   PASS clock slew func SS: worst 55.8 ps        (release 1.1: 44.3 ps)
   PASS clock skew func SS                       clk spread 15.1 ps, axil_clk 4.1 ps of 46.3
   PASS scan enable func SS: worst slew 160.7 ps
   PASS SLVT share: 14.65% of cells, limit 32%
   power sources: the ECO layout gives the sources of signoff/pqi_rev2.power.toml
   checks-selftest: every bad input was caught
   REPORT input hold func FF: worst -3.6 ps at cam_sof, 2 inputs below 0
   eco-fourstate: gaps passed on the patched copies with no unknown control output
   eco-signoff pqi_rev2: every step passed

Input hold with ideal drivers is 0.5 ps worse than release 1.1's (-3.1 ps
at ``cam_sof``).

What failed on the way
----------------------

- The first ECO of this outline, before the close decision compared the
  area with both copies at once, missed setup by 3.1 ps at SS on the
  router's extraction, from ``merged_q[60]`` to ``push_valid``: the select
  came ahead of an 8-bit compare, and the reused frame bit lay behind four
  hold buffers of the release (about 90 ps). The RTL patch now compares
  first and selects last (583d6a0), and the edit list reuses no net behind
  a string of buffers (6a7dc14). Before repair the ECO then read -15.1 ps
  instead of -561.0 ps.
- The first whole run (stopped after its first checks) failed electrical
  with 0.359 ns of slew on the new clock gate's test enable. The ECO's
  repair_design left the test_mode net alone, because mission mode holds
  it constant; it now repairs with test_mode and scan_en switching, as the
  release's repair after global routing does (1b20d23). The repair added
  one buffer more than the trial on a copy had (752 cells against 751).
- The fixes of record "The MIN_AREA ECO, pqi" (the first comparison, the
  wide-net placement, the slew repair, the clock buffer behind the new
  gate and the placement of the active-bank flops) apply here as well.

Open
----

- The release runs of release 1.2 ran later from a clean checkout of
  5a7c51d and passed (record "Release 1.2, pqi_rev2").
