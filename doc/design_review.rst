Design review
=============

The plan was reviewed twice before design work, each time by readers who had
no part in it and worked concrete cases through it. Every fault below was
shown with a failing case, and the plan was changed before the RTL was
written. The last column names the bench run (``+test=NAME``) or flow run
that covers the case.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - First SPI frame after ``rst_n``: a reset synchronizer in the SPI
       domain needs two SCLK edges, so the first bits of the frame are lost.
     - high
     - The SPI shift register and bit counter are reset by ``spi_cs_n`` high
       and released as it falls. The chip reset reaches the SPI domain from
       the core and is stable 100 ns before the first frame.
     - ``spi_frames``, ``resets``
   * - End of a write frame: ``spi_cs_n`` rises 25 ns after the last bit and
       clears the word before the core has taken it.
     - high
     - A request register and toggle, loaded on the request edge and reset
       only by the chip reset, hold the request.
     - ``spi_frames`` (back-to-back writes with the earliest ``spi_cs_n``
       rise)
   * - Capture reset in mid-burst: the toggle falls during the reset, the core
       sees an edge and writes a word that is being cleared.
     - high
     - The capture reset is issued from the core, which blocks its writer
       through the reset and release, reloads its toggle copy and marks the
       burst aborted.
     - ``resets`` (capture reset at word 301, then a new burst against the
       model)
   * - Burst lengths of odd word counts leave a stale word; short bursts
       overwrite lane shadows before they drain.
     - medium
     - Burst length in units of 32 samples (16 to 512). A pass start waits for
       the previous drain (see the second review, case 6).
     - ``burst_min``, ``workload``
   * - A solver axis of two points has only edges, so a peak is never
       accepted.
     - medium
     - Odd axis sizes 1 to 31, others refused. The edge rule applies to axes
       of three or more points.
     - ``spi_regs`` (size 2 refused), ``solver_edge``
   * - Partial-load power lands at 40 to 50% of full load with 8% of flops
       ungated and full-width solver read registers.
     - high
     - Aim at 97% of flops gated. Solver reads load only the selected half of
       each map word.
     - Power run on the final netlist (not yet run)
   * - West-edge maps cannot face east without rotation, and two rows facing
       back to back leave too few tracks.
     - medium
     - North rows face each other across at least 120 um, corner maps form
       two facing pairs, SRAMs are R0 or MX only.
     - Floorplan check in CI, global-route overflow of the chip placement
   * - Evenly spaced east pad sites put the eighth used pad inside the notch.
     - medium
     - Pad sites are placed by explicit coordinates, the used east sites
       stacked from the south-east corner.
     - Floorplan check in CI (no used pad or bond pad in the notch)
   * - Die of 3.25 x 2.45 mm gives 49% utilization, not 52%, and the cell
       area was underestimated.
     - medium
     - The die is sized from a bottom-up count of the first synthesis.
     - Utilization over the L at placement

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The solver does not wrap code phases at the 16,368-sample period: a
       predicted phase of 100 with a window starting at 15,988 lands outside
       the window, and that satellite adds 0 to every sum.
     - high
     - The window offset is ``((phase >> 8) - WINDOW_START) mod 16368``
       before the range check, in the model and the RTL.
     - ``solver_edge``, ``solver_wrap``
   * - With fewer than ten satellites the solver adds peaks left in unused
       maps by an earlier snapshot.
     - high
     - ``SAT_ENABLE`` selects the slots. A disabled slot is not correlated,
       keeps its SRAM disabled and adds 0.
     - ``workload`` (solve over slots that were cleared), solver cases
   * - A frame that is in progress when ``rst_n`` pulses is executed after
       the reset, possibly with a torn address.
     - high
     - A frame-valid flop, reset by the chip reset and set only at the start
       of a frame, must be set at the request edge.
     - ``spi_frames`` (reset inside a frame and on its last edge)
   * - In test mode the functional resets stay active, so ``spi_cs_n`` high or
       a shifted reset bit clears scan chains.
     - high
     - In ``test_mode`` every asynchronous reset is the ``rst_n`` pin
       directly.
     - Scan shift simulation with ``spi_cs_n`` at both levels (not built yet)
   * - A read request loaded on the last bit of the frame comes 1.6 us after
       the read data should have started.
     - high
     - A read request leaves on the last address bit, a write on the last
       data bit, one request per frame, and read data returns in the same
       frame.
     - ``spi_regs``, ``spi_frames``
   * - Waiting for the previous drain and map update before a pass starts
       makes a full pass at least 536 cycles plus the pipeline.
     - medium
     - Passes overlap. A start is delayed only as far as needed for the
       previous drain to end before this pass's shadow copy and for its NCO
       offsets to be ready.
     - ``workload`` (``FIGURE pass_cycles``), ``burst_min``

Review of the implementation changes
------------------------------------

Three changes after the first synthesis were reviewed the same way: 16 lanes
instead of 24, a die of 3.50 x 2.65 mm instead of 3.1 x 2.35 mm, and the four
corner maps as two stacked facing pairs. The throughput, the pad ring, the
notch, the channel widths and the centred Doppler bins held in every case
worked through. The faults found:

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The 3.5 ns insertion limit is not split between the levels. The
       partition's tree already takes 1.6 to 2.1 ns, which leaves 1.4 ns for
       the top from a ``clk`` pad 600 um north of the partition.
     - medium
     - The ``clk`` pad moved level with the partition. The split is stated in
       the specification and checked against the top's tree.
     - Chip clock tree (not built yet)
   * - The specification gave about 900 flops a chain; with 16 lanes the top's
       chains hold about 1,246.
     - low
     - Figures corrected. A 3 + 5 split would balance the chains but changes
       the partition's scan ports, so it is left as is.
     - Scan shift simulation (not built yet)
   * - The scaled throughput budget was quoted as 2.58 M and 2.57 M cycles.
     - low
     - Stated once as 4,800 x 536 = 2.57 M.
     - ``make full-grid``
   * - The clock-gating figure counted only inferred leaf gates (88.2% at the
       top) and left out the SRAM read registers behind the wrappers' gates.
     - low
     - Reported in full: 97.2% at the top.
     - Synthesis reports

Review of the partial-load power plan
-------------------------------------

The plan for the partial window (solver datapath, map reads, top clock network
and the budget) was reviewed the same way before its RTL was written. The
seven-cycle latency (four used), one hypothesis a cycle, the window check from
the relative phase, the wrap at 16,368 samples, the read-skip rule, re-centring,
disabled satellites and the soft reset held in every case worked through. The
faults found:

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Partition clock: 0.9 ns of trunk and 0.5 ns of root gate and
       ``sg13g2_buf_16`` put the partition's pin at 1.4 ns, so its latest
       registers sit exactly at 3.5 ns with no room for extraction or
       derate, and top registers are only 1.2 to 1.6 ns behind the pin
       against the 1.4 to 1.8 ns that the port budgets assume. The trunk's
       east branch and the free-running root had no figures.
     - medium
     - The pin is budgeted at 1.2 ns. As built, ``u_cg_corr`` stands beside
       the pin behind its own ``sg13g2_buf_16``, and the tree stage reaches
       the pin 1.20 ns after the pad with the partition's latest register at
       about 3.1 ns. The free-running groups are balanced by delay stages on
       their trunk groups rather than by a root of their own.
     - ``make clock-report`` at the tree stage and routed (latest insertion
       per clock pin); the sign-off skew check at the partition's port
       registers. A tree-stage bound of 3.3 ns in the clock report is still
       to be added.
   * - ``load_q`` and the macro gate taken from the solver's request alone:
       in bin 1 of a correlate the map update's read never loads the read
       registers, so the maximum is taken against stale data. ``MAP_DATA``
       reads and BIST compares see stale words too.
     - medium
     - The map bank ORs the solver, map update, host and BIST requests of
       each slot into ``A_MEN``, ``A_REN`` and ``u_cg_sram``'s enable.
       ``load_q`` sets the solver's half, or both halves for the other
       three readers.
     - ``gps_bins`` and ``wide_bins`` (several bins against the model's
       maps), ``map_reads`` (three bins straight after a solve, and
       ``MAP_DATA`` reads after solves), ``workload`` and ``spi_regs``
       (``MAP_DATA`` reads after a correlate), ``bist`` (all 13 SRAMs, a
       stuck bit in ``u_map4``)
   * - Root gate ``u_cg_map_sram`` enabled per request: a read followed by a
       skip (``INC_N`` = 0x40) loses the read register's edge, and three
       hypotheses add a stale value. Refined grids take this path on every
       retry.
     - medium
     - ``u_cg_map_sram`` is open for the whole of every operation that uses
       the maps, and one cycle beyond.
     - ``solver_retry`` (refined grids), and ``map_reads`` (quarter-sample
       n steps on one slot and mixed sub-sample steps on all ten, against
       the model). An assertion on ``load_q`` inside the chip is not
       written, because the bench observes the chip's pins and its own SRAM
       models only.
   * - The budget held the full window at 28.0 mW, but the same clock change
       lowers it, which moves the 40% limit and eats the margin. The points'
       targets divided by different full windows.
     - medium
     - Every target is a ratio of the two windows of the same run. The full
       window is estimated at 26 to 27 mW after the change. The budget is 36%
       routed, with a target by part at synthesis, after the tree and routed.
     - ``make power-windows`` at synthesis, after the tree and routed; it
       fails on the ratio
   * - With every sum zero and ``THRESHOLD`` = 0 (a phase outside the window),
       a compare-only enable on the running maximum keeps the previous index,
       so the grid is accepted at once instead of being retried four times
       from an edge.
     - low
     - The running maximum clears at every grid start to a zero sum and the
       first hypothesis's index, and loads only on a strictly larger sum.
     - ``solver_edge``, ``solver_retry``, and ``map_reads`` (every sum zero
       on a 3 x 3 x 3 grid, and a tie with the first hypothesis of a later
       grid).
   * - The flop count left out ``control_q`` and ``base_i_q`` (about 580 busy
       flops, not 550), the wire scaling was miscomputed, and the earlier
       points had no targets.
     - low
     - Count and scaling corrected (6.2 mW at synthesis). Targets by part at
       synthesis, after the tree and routed.
     - ``make power-windows`` (split by unit) at each point. A count of the
       flops clocked a walk cycle from the workload's activity is still to
       be written.
   * - The map read path was cut from 2.43 to 1.8 mW with no mechanism,
       although it loads the same 190 flops a cycle. The clock row left out
       ``clk_sample``, ``clk_spi`` and the closed root gates.
     - low
     - The BIST collar's comparator is held still by its compare enable.
       The saving counts only once measured at synthesis; until then the row
       counts at 2.4 mW out of the margin. The other clock domains are in
       the clock row, and the front end's state in the window is stated.
     - ``make power-windows`` at synthesis (``u_maps`` before and after)
   * - The ``A_MEN`` setup was quoted as 0.85 ns, while the worst entry is
       0.97 ns (falling), and ``cur_q``'s clock runs up to 0.6 ns behind
       ``A_CLK``.
     - low
     - Request path restated as 4.2 of 8.26 ns. No design change.
     - Setup on ``A_MEN``, ``A_ADDR`` and the macro gates' enables in the
       tree-stage timing and at sign-off
   * - In scan shift every macro gate is open, and ``A_MEN`` and ``A_WEN``
       come from scan flops, so up to 13 macros read and write at random at
       25 MHz (about 13 mW that no budget covers).
     - low
     - Every wrapper forces the macro's memory enables low in ``test_mode``.
       Synthesis ties all gates' test enables to ``scan_en``, so the gate
       itself cannot be kept closed.
     - Scan shift simulation (``scripts/scan_shift.py``). Still to be added
       to it: no macro clock edge with ``A_MEN`` high while ``test_mode`` is
       set.

Second review of the solver change
----------------------------------

The later change to the phase tracks and select stages (an upper phase part on
the low part's carry, bases' inputs that take the sum only when loaded, use and
half bits on their own gate, track controls in a move and a state group) was
reviewed the same way. Carries and borrows between the two phase parts, the
wrap at 16,368 samples in both directions, re-centring and retries, disabled
satellites, a soft reset in mid-walk and scan held in every case worked
through. The faults found:

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Partial window at the tree stage 37.9% of full load against that
       stage's 33.4% target; with the 2.6 points that routing added before,
       about 40.5% routed.
     - high
     - None in this change. The routed chip decides, and the miss stays
       listed until then.
     - ``make power-windows`` on the routed chip
   * - ``base_i_q``'s input read as "the sum whenever ``load_base_i``", with
       ``load_base_i`` as its whole enable: the start load would then take
       the sum (zero) and every solve would start at the window's phase 0
       (``WINDOW_START`` = 100, ``PHASE`` = 256 x 580, a 1 x 1 x 1 grid gives
       map phase 0, not 480).
     - medium
     - The specification states the start load (``load``) apart from the
       plane load, with the start phase taken whenever ``load`` is set. The
       RTL already did so.
     - Every bench solve starts at its predicted phase against the model
       (``solver_*`` cases, ``workload``). A solve right after a soft reset is
       not in the bench yet.
   * - Nine leaf gates a track against a group buffer of at most eight.
     - low
     - Groups are cut by location at eight sinks, with one more level above
       64 (Top clock network).
     - ``make clock-report`` and the sign-off fanout check
   * - The text said no track register had a mux in front of its D input,
       then described two.
     - low
     - Reworded: no gating on the adder's path; the two existing selects come
       from ``control_q``.
     - Tree-stage setup on the bases (run record of the solver's second round)
   * - The flop table still gave 281 and 580.
     - low
     - Table brought to about 200 and 480.
     - Document only

Review of the partial-load power recovery
-----------------------------------------

The change to 36% of full load (Recovery to 36%) was reviewed before the RTL changed, by a
reader who had no part in it and got only the specification and the change. The cases
worked were a hypothesis a cycle through a row change and a word change, re-centring and
retries, the wrap at 16,368 samples, disabled satellites, a soft reset in mid-walk, BIST
on every SRAM, scan shift through every changed gate and the 3.5 ns insertion. The
change then reviewed had seven parts. Two were kept, the followers' selects and the
collar gates. The rest were left out after the review or after a tree-stage measurement,
as the specification records, and so was a placement change tried after the review.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - ``fresh_q`` on a gate enabled by the read skip's carry alone can only move one way:
       with ``INC_N`` = -0x40 it stays 0 after the first skip, and the hypotheses at x =
       256 and 255 add map value 257 instead of reading. The end-of-setup load is not in
       the enable either, so a grid after a skipped last hypothesis does not read its first.
     - high
     - Change left out. ``fresh_q`` loads with ``cur_q`` as before. A correct enable
       (``load_cur`` and the next value differing) saves about 3 uW a flop.
     - ``solver_fine`` (steps of both signs below a sample), ``solver_quarter``,
       ``solver_retry``
   * - One gate for a track's steps (69 flops) and one for the grid decision (85 flops)
       need a second buffer level below the gate, so the steps start the adder's path
       about 0.3 ns later.
     - medium
     - Both merges left out. Synthesis also turns a hold in the D mux back into an enable
       of its own, so the merged gates would need explicit gates.
     - Tree-stage setup of the track registers
   * - The listed sources add up to about 0.86 mW gross against the 0.80 mW that 36%
       needs at the tree stage, and the changes add gates back, so 36% is out of reach
       with them alone.
     - medium
     - The specification says so and expects about 37% routed. The routed chip decides,
       and further attempts follow from its split.
     - ``make power-windows`` on the routed chip
   * - The Map reads section stated that the map update's and the read-back's selects
       were zero outside their own accesses, while the split showed them following a read
       register.
     - low
     - The RTL did not match the specification. Change 1 makes it match, with the cycles
       in which each select is set stated.
     - ``map_reread``, ``workload`` (map update), the bench's ``MAP_DATA`` reads
   * - Budget shares taken against 26.45 mW, total against 26.54 mW; 10.40 - 9.78 given
       as 0.61; old per-part guides left standing beside the new table.
     - low
     - Shares against 26.54 mW, 0.62 mW, and the new table stated to replace the guides.
     - Document only
