Flow against sign-off: the standard cells' Liberty
==================================================

Question
--------

On the layout of commit ``7e144a4`` (run ``chip_signoff_antenna``) the finish stage
reported setup +0.041 ns at the slow corner and hold -0.002 ns at the fast corner, while
sign-off gave +0.2825 ns and +0.0319 ns (shift; +0.0502 ns in func). The finish stage
already read the extraction with sign-off's capacitance scaling (1.12 slow, 0.88 fast),
so the gap of 0.24 ns had another cause.

What was compared
-----------------

* Extraction: the finish stage's nominal SPEF and sign-off's own extraction of the same
  database were compared net by net (37,473 nets). Every net's total capacitance is the
  same; sign-off's file carries the unit 1.12 pF, which the finish stage applies too.
* The worst path of the finish report, ``g_sat[7].copy_setup_q`` to
  ``g_sat[7].u_phase/base_j_q[14]``, appears in both reports with the same cells and
  clock branches. Every stage is 3 to 9% slower in the flow's report, and every net's load
  is up to 13% larger, so the data path took 7.308 ns against sign-off's 7.031 ns.
* Liberty: sign-off reads the standard cells from the flow platform's copy,
  ``$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_<corner>.lib`` (revision 0.1.3).
  The flow read the kit's own files in ``libs.ref/sg13g2_stdcell/lib`` (revision 0.1.4).
  The later revision gives most input pins a capacitance range, of which late analysis
  takes the upper end, and 1,820 lines of its delay and slew tables differ. The SRAM and
  pad views that both read are the same files.

One OpenROAD session a Liberty, otherwise alike: the final database of ``7e144a4``, the
partition's views of that run, the chip SDC in func, propagated clocks, the slow and fast
corners in one session, and sign-off's own SPEF of each corner:

.. list-table::
   :header-rows: 1

   * - Standard-cell Liberty
     - Setup, slow
     - Hold, fast (func)
     - The solver path above
   * - Kit, revision 0.1.4 (the flow until now)
     - +0.0407 ns
     - +0.0302 ns
     - +0.0407 ns
   * - Flow platform, revision 0.1.3 (sign-off's)
     - +0.2825 ns
     - +0.0502 ns
     - +0.3496 ns
   * - Sign-off (``chip_signoff_antenna``)
     - +0.2825 ns
     - +0.0502 ns
     - +0.3496 ns

With sign-off's Liberty the flow's session gives sign-off's figures to the last digit, with
both corners loaded in one session. The whole gap came from the Liberty file. This session
read sign-off's SPEF; the flow's own extraction was compared only by each net's total
capacitance, which is the same in both.

Trial layout with sign-off's Liberty
------------------------------------

A trial branch made the flow read the standard cells' Liberty from the flow platform, as
sign-off does (``flow/common.tcl``, ``flow/chip/views.tcl``, the synthesis report and the
power windows), and raised the chip ECO's hold margin from 0.03 to 0.06 ns. Both levels
were built from a clean checkout of that branch with the same RTL and thread counts as
the layout of ``bd786a5`` (``runs/release_1_0.rst``). Synthesis gave the same netlists.
The chip stopped in the ECO sizing step on two faults of that step (a bus bit's escaped
name, and an antenna violation after its reroute), which were mended and the step run
again in the same build; sign-off then ran its ``slack`` and ``electrical`` groups on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Kit's Liberty in the flow (``bd786a5``)
     - Sign-off's Liberty in the flow (trial)
   * - Partition sign-off
     - PASS, setup +1.238, hold +0.075 ns, 22.74 mW
     - PASS, setup +0.856, hold +0.054 ns, 23.59 mW
   * - Chip ECO, last func setup (slow)
     - +0.082 ns
     - -0.006 ns
   * - Sign-off setup, func slow
     - +0.253 ns
     - -0.0058 ns (sequencer ``slot[0]`` to ``step[16]``)
   * - Chip ECO, shift hold (slow / fast)
     - +0.059 / +0.009 ns
     - -0.054 / +0.045 ns
   * - Sign-off hold, shift (slow / fast)
     - +0.103 / +0.036 ns
     - -0.0543 (``fe_q`` to ``u_packer/shift[29]``) / +0.0453 ns
   * - Sign-off hold, func fast
     - +0.050 ns
     - +0.0595 ns

With sign-off's Liberty the ECO's last figures equal sign-off's to 1 ps in every mode and
corner; with the kit's they were 0.17 ns (setup) and 0.03 ns (hold) below. The finish
stage's own summary read -0.124 ns on the trial, on a path from ``scan_en`` into a clock
gate's test enable: the flow's own constraints time ``scan_en`` at the core period, which
no sign-off mode does, so that summary is not the figure to compare.

The trial did not close: with the pessimism gone the ECO's margins (0.1 and 0.2 ns on
setup, 0.06 ns on hold) no longer covered its sessions, the shift mode's hold repair at
the fast corner left a hold miss at the slow corner on a front-end input, and the
partition's power rose by 3.7% in the full window. The flow of the main line therefore
still reads the kit's Liberty, and the agreement within 25 ps stays open: the cause is
known and the change is proven to give agreement, but the ECO must also repair hold at the
slow corner in shift and keep its setup margin on the accurate file before it can be taken.

Note on the two files
---------------------

The kit's revision 0.1.4 is the later and slower one. A layout closed on sign-off's
file alone would not be timed against it; on the layout of ``7e144a4`` it read
+0.0407 ns setup, met, but with 0.24 ns less margin.

The finish stage's second reading
---------------------------------

From commit ``2cae9bc`` the finish stage also times the final layout in each sign-off mode
with both files, on its own extraction at sign-off's scaling (``reports/final_timing.rpt``,
written by ``flow/chip/final_timing.tcl``). On the layout of release 1.2 the column with
sign-off's file equals sign-off's figures in every mode and corner within 0.1 ps, and the
column with the kit's file reads 0.119 ns less setup and 0.011 to 0.014 ns less hold at the
fast corner (run record "Release 1.2"). The repairs still read the kit's file.

