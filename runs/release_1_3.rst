Release 1.3
===========

Release 1.3 is commit ``b5cea10``. Against release 1.2 (``2cae9bc``) it holds:

* the partial-load power change of the run record "Chip: partial-load power recovery, first
  attempt" (``10bf02a``);
* the partition's timing views written one corner a session at sign-off's extraction with
  sign-off's cell Liberty and the derates in their input checks, the ECO sessions reading
  their global routes back, and the flow's shared procedures (run records "Flat timing at
  sign-off's extraction" and "Chip: ECO sessions read their global routes back");
* the ``STATUS`` mend (``65d79fc``): ``burst_valid`` changes on the edge on which ``state``
  changes, and the capture writer's capture-reset tracking, behind ``capture_reset_held``,
  takes the chip reset instead of the datapath reset, with the bench's tests of both
  (``15274ff``) and the documents' new limits and bounds (``5bd6cba``);
* two flow mends found on this release's own layout (below): the ECO's sizing step keeps
  hold (``57aaec7``), and the ECO's clock-net split no longer loads a clock gate with copies
  of its leaf buffer (``b5cea10``).

The partition is signed off (SIGNOFF PASS, with ``--release`` as well). **The chip is not
signed off**: its whole sign-off gives SIGNOFF OPEN, with every item passed except the
top-layer item, a fault of the command that stays open in a 'tool:' row (retried with
signoff 1.6d: same fault). Every project check of ``make signoff`` passes.

How it was built
----------------

This release was not built by one untouched ``make signoff`` from a clean checkout. Its
layout was built in steps in one fresh clone, with the machine's tools and kit and the
default thread counts (8 for the chip flow, 6 for each sign-off run), because the first
layout showed two flow faults that were mended between the steps:

1. ``make corr-finish corr-views chip-finish chip-gds`` on a fresh clone of ``65d79fc``
   (stage run times: the partition to views 1,158 s, the chip to GDS 4,304 s).
2. The finish stage's timing of that layout read hold -0.0247 ns at the fast corner with
   sign-off's Liberty (below). The clone took ``57aaec7`` and ``make chip-finish chip-gds``
   rebuilt the sizing step and everything after it (618 s). The clock report on that layout
   failed (3.593 ns of insertion, below). The partition's sign-off of ``make signoff`` ran
   there (SIGNOFF PASS), and the chip's was stopped.
3. The clone took ``b5cea10`` and ``make chip-finish chip-gds`` rebuilt the ECO and every
   stage after it (2,712 s).
4. ``SIGNOFF_RECORD=1 make signoff`` in that clone at ``b5cea10``, from 20:02 to 20:47 UTC on
   2026-12-25 (the partition's sign-off 471 s, the chip's 2,017 s, the hand-off views 112 s).
   Make found every layout stage up to date by the content of its inputs and ran both
   sign-offs and the project checks. The stricter antenna deck, the clock report, flat
   timing, the power windows and the power report were started by their make rules in the
   same clone as ``make signoff`` began, so that it found them up to date (the stricter deck
   took 1,454 s); the hand-off views were left to ``make signoff``. ``signoff run
   signoff/mahlab_corr.toml --release`` ran in the same clone with ``-j 4`` and its own
   output folder, beside the partition's sign-off, and ``signoff run
   signoff/mahlab_chip.toml --release`` with ``-j 8`` and its own folder once ``make
   signoff`` had ended, so that its record item compares against the figures that the
   ``--record`` run wrote.

The stages before the ECO therefore come from ``65d79fc``. Between ``65d79fc`` and
``b5cea10`` the repository differs in the bench (``tb/``), the documents, the README and the
two ECO scripts (``flow/chip/eco_sizing.tcl``, ``flow/chip/eco.tcl``); no file that a stage
before the ECO reads changed, which is why make kept those stages.

The STATUS mend
---------------

``STATUS.burst_valid`` changed one core cycle after ``STATUS.state`` at the end of a clear
followed by a capture (0x102 for a cycle), at the end of a capture followed by a correlate
(0x003) and at the end of a capture alone (0x000, which a host polling for idle could take
for an aborted capture); and a core soft reset cleared ``STATUS.capture_reset_held`` while
the sample domain was still held with ``fe_clk`` stopped. The bench's spi_frames and resets
runs read those values on the RTL before the mend and pass on it (``tb/README.rst``). The
other fields were read against ``state`` in the RTL: ``soft_reset_held`` is the datapath
reset that clears ``state`` itself; ``capture_reset_held`` follows the writer's block, not an
operation; ``solve_accepted`` is a copy of ``RESULT_INFO.accepted``, which clears with the
other results when the solver takes its start, one cycle after ``state`` enters solve, and
is set at a grid's decision, a cycle before ``state`` leaves it. Results read as live values
during an operation (interface, Where requests meet), so that field was left as it is. The
release's layout is a new run, so no ECO script or metal patch for the mend exists.

Faults found on the first layout and mended
--------------------------------------------

Both were found by this release's own checks before its sign-off and are mended in the flow,
not in this layout alone.

* **Hold after sizing.** The ECO's last step gives a larger drive to any cell over its
  capacitance limit on sign-off's extraction. It sized the code store's ``load_q[1]`` from
  ``sg13g2_sdfrbpq_1`` to ``_2``, which made its output 0.113 ns faster at the fast corner on
  its scan hop into the capture writer (``u_writer/wr_data[12]``, pin SCD, timed in every
  mode). No repair follows the sizing, so the final layout read hold -0.0247 ns (sign-off's
  Liberty) and -0.0378 ns (the repairs' Liberty) at the fast corner. The sizing step now times
  each sized cell's outputs at the fast corner with the new cell and puts the smallest delay
  cell that restores the ECO's 0.06 ns hold margin ahead of each endpoint below it; it fails
  if no delay cell does, or if one takes the endpoint's setup below zero. Here: one endpoint,
  ``sg13g2_dlygate4sd2_1``, predicted +0.091 ns on the repairs' Liberty.
* **A clock gate loaded by copies of its leaf buffer.** The ECO's electrical repair splits a
  clock net with more than eight loads into groups, and gives a far group either a copy of
  the net's driver on the driver's own input net or a buffer behind the driver. It copied map
  0's read-half leaf buffer twice onto the output of its clock gate (``u_map0/u_cg_read_lo``,
  an ``sg13g2_slgcp_1``), which then drove 0.204 pF of wire at 1.04 ns and 1.27 ns slew at
  the slow corner. Map 0's read registers were clocked at 3.593 ns from the clk pad against
  the 3.5 ns limit (clock report FAIL), and the chip's worst setup path launched from them
  (``u_map0/dout_lo_q[1]`` to ``u_north_sum/sum_q[17]``, +0.245 ns) 1.45 ns after its
  capture clock. A copy now goes only on a net whose driver is a buffer at least as strong
  as the copy; the same net now splits into buffers behind the leaf buffer, and the latest
  insertion is 3.058 ns.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/mahlab_corr.toml --record``
     - SIGNOFF PASS, 26 passed (setup +1.2378 ns, hold +0.07528 ns, 22.743 mW)
   * - ``signoff run signoff/mahlab_corr.toml --release``
     - SIGNOFF PASS, 27 passed
   * - ``signoff run signoff/mahlab_chip.toml --record``
     - SIGNOFF OPEN, 28 passed; open: routing (the top layer, pending as a fault of the
       command)
   * - ``signoff run signoff/mahlab_chip.toml --release``
     - SIGNOFF FAIL, 29 passed; failed: routing (the top-layer item, which ``--release``
       does not let stand open); record passed (25 of 25)

The chip's figures: setup +0.2449 ns (func and bist, slow corner); hold at the fast corner
+0.0684 ns (func and bist) and +0.0640 ns (shift), +0.1192 ns typical, +0.1444 ns slow;
37.91 mW at full load (sign-off's typical corner); IR drop 0.554% (6.65 mV) against 1.1%;
DRC clean with density; LVS clean; electrical 28 of 28; 48,605 timed and 7,717 excepted
endpoints; 26,982 synthesized cells, 24,709 logic cells; bench 519 cycles a pass and 1.022
solve cycles a hypothesis; coverage 99.5% of lines and 98.6% of branches; mutants 100% and
95% of control mutants (one survivor, ``load_steps`` stuck at 1, equivalent, answered in
``tb/README.rst``). The partition's: setup +1.2378 ns, hold +0.07528 ns, 22.743 mW, IR drop
0.077%, coverage 100% and 99.4%, mutants 93.3% and 90%, each equal to release 1.2's; its
layout is built anew from the same inputs.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, partition and chip
     - PASS: 3,015 of 3,015 and 7,923 of 7,923 flops on a chain, every chain shifts
   * - Four-state reset
     - PASS: every control output known
   * - Route layers
     - PASS at both levels
   * - Antenna ratios, stricter deck
     - PASS: 0 markers
   * - Flat timing
     - PASS at sign-off's Liberty and scaling: setup +0.245 ns, hold +0.064 ns (shift,
       fast); worst hold into the partition +0.087 ns (``ctl_step[14]``), where the chip on
       the partition's view reads 3.6 ps less: no boundary pin where the view is kinder
   * - Clock report
     - PASS: latest insertion 3.058 ns from the clk pad (limit 3.5), 99.6% of flops gated
   * - Power windows
     - PASS: idle 1.037 mW, 3.9% of full load (limit 15%); full 26.654 mW; partial
       10.248 mW, **38.4% of full load** (limit 40%)
   * - Power report
     - PASS: static drop through both levels at 1.25 times full load 0.827% (VSS) and
       0.753% (VDD) against 2%; at full load 0.662% and 0.603%
   * - Hand-off views
     - PASS: 22 files with their manifest

Partial window by part (standard cells, the workload's activity, typical corner): solver
4.609 mW, map read path 1.943 mW, clock network 3.217 mW, the rest 0.479 mW; 10.248 mW
against 10.395 mW in release 1.2.

Figures against release 1.2
---------------------------

Every figure of release 1.2 that got worse, with its path and the reason:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - Path and reason
   * - Chip setup, slow corner (func and bist)
     - +0.3167 ns
     - +0.2449 ns
     - ``u_solver/best_sum_q[15]`` to the enable of the solver's leaf clock gate
       ``u_solver/_4512_`` (the grid decision's compare). The data takes 7.1 ns through the
       compare and two fanout buffers, and the gate, clocked from the solver's root tree,
       sees its edge 0.86 ns before the launching register, which sits one leaf gate and
       two buffers deeper. The ECO repairs setup on the kit's Liberty until its margins are
       met and then stops: it ended at +0.037 ns on that Liberty here, against +0.1975 ns in
       release 1.2, whose repair had more to spare on another placement. Release 1.2's
       record does not name its worst path. The placement is new since the RTL changed
       (the power change and the ``STATUS`` mend)
   * - Chip hold, fast corner, func and bist
     - +0.0707 ns
     - +0.0684 ns
     - ``u_bist/read_stage[0]`` to ``u_bist/read_expect``, inside the BIST controller. The
       ECO repairs hold to 0.06 ns on the kit's Liberty, which reads 0.008 ns less than
       sign-off's on the final layout; the flow's own final figure in func is +0.0600 ns
   * - Chip hold, fast corner, shift
     - +0.0707 ns
     - +0.0640 ns
     - ``u_spi/req_wdata[14]`` to ``u_regfile/cfg_phase[168]`` (a scan hop). Shift hold is
       repaired in the ECO's shift session, before the last three func sessions; their
       resizing and rerouting leave this endpoint at +0.032 ns on the kit's Liberty after
       the ECO (``eco_shift_after``), below its 0.06 ns margin, and no later session
       repairs shift hold
   * - Control mutants caught
     - 100%
     - 95%
     - The draw of control mutants follows the RTL's text and moved with the power change
       (``10bf02a``); its one survivor, ``load_steps`` stuck at 1 in a phase track, changes
       no output (``tb/README.rst``). All mutants: 96.7% to 100%
   * - IR drop at the top (sign-off, VSS and VDD)
     - 0.553% and 0.500%
     - 0.554% and 0.501%
     - Worst at the partition's supply pins (``u_core/u_corr``). The chip's power at full
       load fell (37.91 against 38.19 mW); the 0.001 points follow the new placement and
       were not analysed further. Through both levels at 1.25 times full load 0.827% and
       0.753% (0.826% and 0.752%)

Every other figure of release 1.2 holds or is better: the partition's figures are equal;
hold at the typical and slow corners rose to +0.1192 and +0.1444 ns (+0.0826, +0.1081);
flat hold at sign-off's scaling +0.064 ns (+0.060); partial-load power 38.4% (39.2%);
full-load power 37.91 mW (38.19); logic cells 24,709 (24,957). Clock insertion grew by
11 ps, to 3.058 ns (3.047), within the 3.5 ns limit: the latest register is inside the
partition (``u_core/u_corr/u_code/offset_q[3]``), behind the partition's own tree, and the
top's tree in front of it is built anew for the new placement. Every other project check
passes as it did.

The flow's own last figures (``reports/final_timing.rpt``) agree with sign-off's to 0.1 ps
with sign-off's Liberty: setup +0.2449, hold +0.0684 (func, bist) and +0.0640 (shift) ns.
With the kit's Liberty, which the repairs read: setup +0.0374, hold +0.0600 and +0.0371 ns.

Worst paths of the sign-off reports
-----------------------------------

From ``build/signoff/worst_paths.tsv`` (``scripts/worst_paths.py`` on both sign-offs' own
reports): the worst setup path at the slow corner and hold path at the fast corner of each
level and mode.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup (slow)
     - Hold (fast)
   * - mahlab_corr, func
     - ``rst_n`` to ``u_nco/shadow_q[378]``, +1.2378
     - ``u_nco/offset_q[333]`` to ``u_nco/shadow_q[412]``, +0.0753
   * - mahlab_corr, shift
     - ``smp_word[54]`` to ``u_nco/g_copy[2].copy_q_q[27]``, +17.3935
     - ``u_nco/offset_q[333]`` to ``u_nco/shadow_q[412]``, +0.0753
   * - mahlab_chip, func and bist
     - ``u_core/u_solver/best_sum_q[15]`` to ``u_core/u_solver/_4512_`` (gate enable),
       +0.2449
     - ``u_core/u_bist/read_stage[0]`` to ``u_core/u_bist/read_expect``, +0.0684
   * - mahlab_chip, shift
     - ``u_core/u_spi/read_shift[31]`` to ``spi_miso``, +6.1953
     - ``u_core/u_spi/req_wdata[14]`` to ``u_core/u_regfile/cfg_phase[168]``, +0.0640

Still open
----------

* The chip's top-layer item: the command counts the bond pads' TopMetal2 port pins as
  signal routing above Metal5 (a 'tool:' row, retried with signoff 1.6d on this release:
  same fault); ``make route-layers`` stands in and passes. Under ``--release`` it fails.
* Shift hold is repaired before the ECO's last func sessions, which take it below the ECO's
  own margin on the kit's Liberty (+0.037 ns); sign-off reads +0.064 ns.
* The partial window is 38.4% of full load, inside the 40% limit and above the
  specification's 36% aim; the clock network (3.217 mW against a 2.70 mW share) and the
  solver (4.609 against 4.40) are over their shares.
* The ECO repairs on the kit's Liberty with setup margins on estimates; the flow's prediction
  of sign-off comes from the finish stage's second reading with sign-off's Liberty.
