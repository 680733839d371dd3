Mahlab-ACQ specification
========================

Mahlab-ACQ is the acquisition engine of an energy-harvesting asset tag. It
records one millisecond of 1-bit I/Q samples from an external GNSS front end,
correlates the snapshot against up to ten satellite codes over eight Doppler
bins and 960 code phases, keeps the best magnitude of every phase in ten map
SRAMs, and then searches a grid of time and position hypotheses over those
maps to find the coarse time. A host drives it over SPI. The chip is built in
IHP SG13G2 and runs its core at 117.5 MHz.

The pins, the SPI frame, the register map and the exact arithmetic of every
operation are in the interface document (Mahlab-ACQ interface). This document
explains how the chip is built and why its sizes and margins are what they
are.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Planned cells
   * - ``mahlab_corr`` (hardened partition)
     - NCO and carrier wipe-off, code window, LANES correlation lanes, drain
       and magnitude
     - 16,000
   * - ``mahlab_chip`` (top)
     - Pad ring, 13 SRAMs, capture, sequencer, map update, solver, SPI target
       and register file, memory BIST, clocks, resets, test control, and one
       ``mahlab_corr``
     - 16,000

LANES is a package parameter (``mahlab_pkg::LANES``). Legal values are 16, 20,
24, 30 and 32, because 960 phases must split into whole passes. The top
instantiates the partition without overriding it.

LANES is 16. The first full synthesis at 24 lanes gave about 18,300 cells in
the partition (506 a lane) and 26,000 at the top, some 44,000 in all against
the planned 32,000. Each lane removed saves about 500 cells, so 16 lanes comes
nearest the plan (about 40,000). The top is over its estimate mainly because
of the solver's ten phase trackers. The cost is throughput: passes scale as
960 / LANES, which the requirements accept.

Data flow
---------

A snapshot goes through four operations, each started by a ``COMMAND``
write.

Capture
   The sample domain, clocked by ``fe_clk``, shifts in one I and one Q bit a
   sample and packs 16 samples into a 32-bit word. The word is held for 16
   sample clocks while a toggle tells the core that it is ready. The core
   synchronizes the toggle, and its writer stores the word in capture SRAM 0 or
   1 (word address bit 0 selects the SRAM). Both ports of both capture SRAMs
   are on the core clock, so the SRAMs are not a crossing: the held word is.

Correlate
   One pass is one satellite, one Doppler bin and LANES consecutive code
   phases over the whole burst. Each cycle the partition reads one address of
   both capture SRAMs, which gives 32 complex samples, rotates them by the
   carrier phase, and correlates them against a window of 32 + LANES - 1 code
   chips at sample rate. Lane j takes window bits j to j + 31, so the lanes
   are one sample apart. At the end of a pass the lane sums are copied into
   shadow registers and drained one lane a cycle through one ``|I| + |Q|`` unit
   while the next pass runs. The map update merges each magnitude into the
   satellite's map SRAM, keeping the maximum over bins.

Solve
   The solver steps one hypothesis a cycle through a grid of time and
   position offsets. For each hypothesis it turns each satellite's predicted
   code phase into a map address, reads all ten maps at once, sums the ten
   values and keeps the running maximum. A result that is below threshold or
   on the edge of the grid is re-centred, refined and searched again, at most
   four times.

BIST
   March C- runs at speed on any set of the 13 SRAMs through their own BIST
   pins.

Pass pipeline
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - Request
     - Capture address k and, when needed, the next code word
   * - SRAM
     - Read access (about 6.5 ns at the slow corner)
   * - Read register
     - Beside the SRAM, with no logic in front of it
   * - Input register
     - At the partition's edge
   * - Wipe-off
     - Quadrant of every sample's carrier phase, 90-degree rotation. The
       wiped samples and the code window are registered once per group of
       six lanes, so that each copy drives six lanes.
   * - Lane stage 1
     - XOR with the code window and popcount of 32 I and 32 Q products
   * - Lane stage 2
     - Signed 16-bit accumulate, a one-cycle loop. A first-cycle flag travels
       with the data, so each lane loads instead of adding on its first cycle.

The NCO advances a 32-bit phase accumulator by 32 steps a cycle. The offsets
of the 32 samples within a cycle (m times the step, 16 bits kept) are computed
one a cycle into a shadow bank during the previous pass, so no multiplier is
needed.

Throughput
~~~~~~~~~~

A full burst is 16,384 samples, 512 cycles at 32 samples a cycle. Passes run
back to back: the drain of pass p (LANES cycles) overlaps pass p + 1, and a
start is delayed only when the drain of the previous pass would not finish
before this pass copies its own sums, or when this pass's NCO offsets (32
cycles) are not ready. For a full burst neither condition binds, so a pass
costs 512 cycles plus a few cycles of start-up, inside the 536-cycle budget.
For the shortest burst (16 units) the serial NCO offset fill binds. A pass of
U units takes at most max(U, 32) + 24 cycles.

The full partial grid is 10 satellites, 8 bins and 960 / 16 = 60 groups, which
is 4,800 passes or about 2.49 million cycles at 518 cycles a pass (21.2 ms at
117.5 MHz). The pass budget of 536 cycles gives 4,800 x 536 = 2.57 million
cycles, which is the requirements' 1.72 million for 3,200 passes scaled to
16 lanes.

Map update
~~~~~~~~~~

Each map SRAM holds 960 phases of 16 bits as 480 words of two phases. Lanes j
and j + 1 (j even) share a word. For each pair the map update reads the word,
keeps the larger value of each half (or writes the new values directly in the
first bin) and writes it back. That is LANES / 2 reads and LANES / 2 writes a
pass, one SRAM access a cycle, so it keeps up with one magnitude a cycle.

Solver pipeline
~~~~~~~~~~~~~~~

Each satellite has a phase track (``mahlab_solver_phase``) with one modulo-M
adder. The track keeps its phase relative to the satellite's map window,
rel = (phase - 256 x ``WINDOW_START``) mod M, in samples with 8 fractional
bits. Bits [21:8] of rel are then the map phase x of the interface document
(Solve) without any further arithmetic, so the track's current-phase register
``cur_q`` is itself the map request. x is inside the window when bits [21:18]
are zero and bits [17:14] are not all ones (x below 960), bits [17:9] are the
word address and bit 8 is the half. Because rel is kept modulo M, x wraps at
16,368 samples by construction.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers holding the hypothesis
     - Work in the cycle
   * - 0
     - ``cur_q`` and ``fresh_q`` in each track
     - Window check and map request, straight to the SRAM pins
   * - 1
     - ``use_1_q`` and ``half_1_q`` in the solver, ``load_q`` in each SRAM
       wrapper
     - SRAM access of the maps that are read
   * - 2
     - ``dout_lo_q`` and ``dout_hi_q`` beside each SRAM, ``use_2_q`` and
       ``half_2_q``
     - Half select and the partial sums of the north arm and of the corner
   * - 3
     - ``sum_q`` of ``u_north_sum`` and ``u_corner_sum``, and the index
       ``sum_t_q``, ``sum_e_q``, ``sum_n_q``
     - Total and compare-select
   * - 4
     - ``best_sum_q``, ``best_t_q``, ``best_e_q``, ``best_n_q``
     - Running maximum (a one-cycle loop)

The walk takes one hypothesis a cycle, and a hypothesis reaches the running
maximum four cycles after ``cur_q`` loads, within the seven cycles that the
requirements allow. Compared with the first layout, the request registers
between the track and the SRAM (``men_q``, ``addr_q``, ``half_q``) and the
arms' transport registers (``value_q``) are gone, because a wire does their
job within the cycle. The drain after each grid is two cycles shorter. Between
grids the solver re-centres on the best hypothesis and computes the next
grid's corner: ``SOLVE_CYCLES`` is at most ``SOLVE_HYPS`` plus 40 for each
grid, so an 11 x 11 x 11 grid (1,331 hypotheses) runs at about 1.02 cycles a
hypothesis.

Phase track
^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Loads
   * - ``step_t_q``, ``step_e_q``, ``step_n_q``
     - 23 each
     - At solve start (``INC_T``, ``INC_E``, ``INC_N``), and halved after a
       re-centring pass on each axis that was not an edge
   * - ``base_i_q`` (plane base)
     - 22
     - At solve start with the start phase, in every setup cycle, and in the
       walk on a t move
   * - ``base_j_q`` (row base)
     - 22
     - In every setup cycle, and in the walk on a t or e move
   * - ``cur_q[11:0]``
     - 12
     - At the end of setup (the grid's corner), and in every walk cycle
   * - ``cur_q[21:12]``
     - 10
     - As ``cur_q[11:0]``, except on an n move by less than 16 samples that
       leaves them unchanged
   * - ``fresh_q``
     - 1
     - With ``cur_q``
   * - ``control_q``
     - 19 (8 move bits, 11 state bits)
     - One cycle ahead of use. Each group loads only when one of its bits
       changes

In a walk cycle only ``cur_q`` and ``fresh_q`` load, ``base_j_q`` once a row
and ``base_i_q`` once a plane. The steps hold through the grid.

The upper bits ``cur_q[21:12]`` have a leaf gate of their own. M is 1023 x
4096, so on an n move whose step lies between -16 and +16 samples
(``step_n_q[22:12]`` all zeros or all ones) the upper bits change exactly
when the carry out of the low 12 bits is set for a positive step, or clear
for a negative one, and the modulo wrap never happens without that change.
The gate's enable is ``load_cur`` less that case. The carry is the one that
the adder's upper half selects on, so the enable is ready well before the
sum. With the workload's n steps of 2.15 to 7.25 samples the upper bits load
on between one walk cycle in seven and one in two. This is the same rule as the read skip
below, applied at bit 12 instead of bit 8.

At solve start ``base_i_q`` loads the start phase relative to the window,
(``PHASE`` - 256 x ``WINDOW_START``) mod M, from a subtractor on the register
file's values. The first setup step reads it where it used to read ``PHASE``,
so the adder's operand select loses an input. Configuration writes are refused
while a solve runs (interface, Refused writes), so the subtractor's inputs are
still during the walk and its only path ends at ``base_i_q``.

``control_q`` holds the track's one-hot operand select (``cur_q``,
``base_j_q``, ``base_i_q``), its one-hot source select (t, e or n step, or the
power of two in ``base_j_q``), add, subtract, halve, the register loads and
the walk and idle states. It is decoded from the solver's next-state signals (``state_next``,
``ring_next``, ``multiplier_next``, ``recentre_next``, the move flags' next
values and the edge bits) in the cycle before use, so the adder starts from
flop outputs. Every select is zero in a cycle in which the track neither adds
nor doubles, so the adder's inputs stay still in drain, decide and idle
cycles and in a disabled track. Only the idle bit of a disabled track follows
the solver, because the host may enable the track while the solver's clock is
stopped, and the next solve start is taken from that bit.
``control_q`` replaces the copies of the sequencing flops. Each track forms
its own load enables for ``control_q``. A shared enable would give one leaf
gate whose registers spread over all ten tracks, and its long leaf tree would
set the chip's latest insertion. The register is split in two groups with
enables of their own. The eight move bits (the three operand selects, the t,
e and n source selects and the two base loads) change into and out of every
row move, while the eleven state bits change only when the solver's state
does, so a row move clocks eight flops rather than nineteen.

Holding is done by clock gates only. No gating or hold mux is added on the
adder's path in front of a track register, because the loop through the
operand select, the adder and ``cur_q`` is the track's critical path. A trial that gated the row
bases' inputs missed setup by 1.17 ns on ``base_j_q`` (run record "Chip:
partial-load power"). ``cur_q`` takes the adder's output directly, ``base_i_q``
takes it through one 2:1 mux (against the start phase) and ``base_j_q``
through one (against the power of two). These are the only muxes in front of
the bases, and their selects come from ``control_q``. ``base_i_q`` loads at a
plane move (``load_base_i``) and at the solve start (``load``), and its mux
takes the sum only on ``load_base_i`` without ``load``, so the start load
always takes the start phase. ``base_j_q`` loads on ``load_base_j`` and takes
the sum unless ``power_to_base_j``. In every other cycle the muxes select the
start phase and the power of two. Both of those hold still through the n moves of a row, so the bases'
D inputs do not follow the adds into ``cur_q``, and the selects come from
``control_q`` rather than from the adder's path. Setup on these paths must
close in the RTL, by moving work into ``control_q`` or ahead of the loop, and
not by repair buffers.

Map reads
^^^^^^^^^

The track asserts its request when it is walking, its satellite is enabled,
x is below 960 and ``fresh_q`` is set. ``cur_q[17:9]`` and ``cur_q[8]`` give
the address and the half. In the map bank the address is ANDed with the
request, so a map that is not read sees address zero.

The solver is one of four readers of a map, and the wrapper serves all of them
the same way. Each cycle the map bank ORs the four access requests of a slot:
the solver's request, a map update or clear access, a host ``MAP_DATA`` access
and a BIST access. That OR drives ``A_MEN`` and the enable of the wrapper's
macro gate ``u_cg_sram``, and ``A_REN`` is the OR of the read requests. The
wrapper's ``load_q[1:0]`` (one bit a half) loads from the same requests: the
solver's read sets only the bit of its half, and a map update, host or BIST
read sets both bits. A read in bin 1 of a correlate therefore loads the whole
word that the map update compares against, whatever the last solve left.

The map group's root gate ``u_cg_map_sram`` is not tied to single requests. It
is open for the whole of every operation that uses the maps (clear, correlate,
solve, BIST, and while the register file is awake for a host access), and one
cycle beyond, so that a read's second edge at the read registers is never
lost. A per-request enable would fail on a read followed by a skip: with
``INC_N`` = 0x40 (a quarter sample) the first hypothesis of a row reads, the
next one skips, and with the root closed at that edge ``dout_lo_q`` would keep
its old value for three hypotheses.

A map is read, and one half of its read register loads, only when the
hypothesis's sample x differs from the previous hypothesis's. ``fresh_q``
records this. On an n move whose step is smaller than one sample in
magnitude, x stays the same exactly when the low byte of the add gives no
carry for a positive step, or a carry for a negative one, so ``fresh_q`` takes
that carry, which is ready long before the sum. Row and plane moves, larger
steps and the first hypothesis of every grid always read. Nothing else reads
a map during a solve (only one operation runs at a time), so a hypothesis that
skips its read finds its value in the half register that the previous one
loaded.

The read register still loads only the selected 16-bit half. Loading the whole
word when the word changes would double the loads whenever a step is two
samples or more, and that is every n move of the workload's grid (steps of
2.15 to 7.25 samples). For the same reason the skip saves nothing in the
workload. It pays in refined grids, whose steps have been halved up to four
times, and in grids that lie partly outside the window.

The select stages carry two bits a map, a use bit (``use_1_q``, ``use_2_q``)
and the half (``half_1_q``, ``half_2_q``, from ``cur_q[8]``). The use bit is
zero for a map whose x is outside the window or whose satellite is disabled.
They follow every hypothesis whether or not it read, load while the stage
before them holds a hypothesis, and the use bits clear once after the last
one. Only the half bit changes from one hypothesis to the next, so the use
bits have a gate of their own that opens only when one of them changes (a
phase entering or leaving its window, and the first and last hypothesis of a
grid). The adder trees take the upper half where use and half are set and the
lower half where only use is set, so outside the walk and for unused maps they
add zeros and stay still. An earlier form with one bit for each half flipped
both bits on every change of half.

The read registers' other readers are held still during a solve. The map
update's slot select and the host read-back select are one-hot and zero outside
their own cycles (Recovery to 36%). The BIST collar ANDs the read register with
``bist_compare`` before its comparator, so that its 32 XOR gates and their
reduction stay still while the solver loads the register in every cycle. The
saving is not assumed in the budget: it is taken from the per-unit report of
``u_maps`` at synthesis before and after the change (Partial-load power
budget).

Map read timing
^^^^^^^^^^^^^^^

An SRAM's data appears 6.38 to 6.60 ns after its clock at the slow corner
(the PDK's Liberty for the macro), against an 8.51 ns period. Every SRAM
output therefore goes straight into a register beside the SRAM with no logic
in front of it. The enables that the read skip adds stay off that path. The
read registers load on their own clock gates (``u_cg_read_lo``,
``u_cg_read_hi``), whose enables come from ``load_q``, a flop beside the gates
that loads one cycle earlier. The decision itself is made in the track, two
cycles before the data arrives.

.. list-table:: Map read paths at the slow corner
   :header-rows: 1

   * - Path
     - From, to
     - Budget (ns)
   * - Request
     - ``cur_q``, ``fresh_q`` to ``A_ADDR``, ``A_MEN`` and the macro gate's
       enable
     - 0.4 clock to output, 1.0 window check and request select, 1.2 wire
       of up to 1.5 mm, 0.97 setup of ``A_MEN`` (worst entry, a falling
       edge), 0.6 for ``cur_q``'s clock running behind ``A_CLK`` (leaf gate
       and its buffer against the group buffer), 4.2 of 8.26
   * - Read
     - ``A_DOUT`` to ``dout_lo_q``, ``dout_hi_q``
     - 6.6 access, 0.2 wire, 0.1 setup, 6.9 of 8.26. The read registers'
       clock runs one buffer behind the macro's (Top clock network), which
       adds about 0.25 ns.
   * - Read enable
     - ``load_q`` to the read gates' enables
     - A local flop, well inside the cycle
   * - Partial sums
     - Read registers to ``sum_q`` of ``u_north_sum`` and ``u_corner_sum``
     - 0.4 clock to output, 0.6 wire of up to 700 um, 0.2 half select, 3.0
       for a six-input 16-bit adder tree, 4.2 of 8.26
   * - Compare
     - ``sum_q`` of both arms to ``best_sum_q`` and its gate's enable
     - 0.4 clock to output, 1.2 wire across the L, 1.2 total, 1.0 compare,
       0.3 enable, 4.1 of 8.26, as in the first layout

The 8.26 ns is the period less the 0.25 ns setup uncertainty.

The first hypothesis of a grid must win the running maximum whatever its sum.
With every sum zero (for example one enabled satellite whose phase lies
outside its window, ``THRESHOLD`` = 0) the interface gives the first
hypothesis, an edge on every axis, so the grid is retried four times. A
compare-only enable on registers that keep the last grid's values would keep
the previous index instead and accept at once. ``best_sum_q`` and the best
index therefore clear at every grid start to a zero sum and the first
hypothesis's index (0, 0, 0), and then load only on a strictly larger sum.

Counters and flags
^^^^^^^^^^^^^^^^^^

The walk counters ``walk_n_q``, ``walk_e_q`` and ``walk_t_q`` and the compare
stage's index ``sum_n_q``, ``sum_e_q`` and ``sum_t_q`` each load only when
they change, so only the n counters load in every walk cycle. The move flags
and ``valid_q`` load only when they change. ``hyps_q`` (``SOLVE_HYPS``) and
the sequencer's ``solve_cycles`` and ``corr_cycles`` count in a low byte that
loads every cycle and an upper part that loads on the low byte's carry. The
sequencer's start pulses and events load only when they change.

.. list-table:: Flops clocked in a walk cycle of the workload's grid, counted
   from the RTL
   :header-rows: 1

   * - Group
     - First layout
     - Planned
   * - Phase tracks (ten)
     - 380
     - about 200
   * - Solver sequencing, flags and counters
     - 110
     - 60
   * - Arm transport and partial sums
     - 199
     - 39
   * - Map read registers, ``load_q`` and BIST collars
     - 190
     - 190
   * - Sequencer
     - 45
     - 10
   * - Total
     - about 920
     - about 480

The first-layout count agrees with the power study's 760 flops every cycle and
320 every other cycle (run record "Chip: partial-load power"). A track clocks
``cur_q`` and ``fresh_q`` (23) in every walk cycle, ``base_j_q`` once a row
(22 x 11/121 = 2 a cycle), ``control_q`` twice around every row move (into
the e move and back, 16 x 2/11 = 3, now 8 x 2/11 = 1.5 with the move bits on
their own gate) and ``base_i_q`` once a plane, about 28 a cycle. With the upper bits of ``cur_q`` on their own gate, the ten upper
groups clock about 35 flops a cycle in the workload instead of 100, and with
the select stages' use bits on a gate of their own 20 select flops clock
instead of 40. The tracks then come to about 200 and the total to about 480.

Unchanged
^^^^^^^^^

The change keeps the solver's function and interface. Re-centring, the halving
of steps, the edge rule and up to four retries work as in the interface
document (Solve). A disabled satellite's track loads nothing, requests
nothing and adds zero. A soft reset in mid-walk clears the tracks,
``control_q``, the select registers and ``valid_q``, and the next solve reads
every map afresh on its first hypothesis. Every new register is a scan flop
behind a leaf gate whose test enable is on ``scan_en``. The correlation path is
untouched (519 of at most 536 cycles a pass), and solve cycles stay at most
1.05 a hypothesis.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk_core``
     - ``clk``
     - 8.5106 ns (117.5 MHz); 40 ns in scan shift
     - Everything but the two below
   * - ``clk_sample``
     - ``fe_clk``
     - 61.095 ns (16.368 MHz)
     - Capture packer
   * - ``clk_spi``
     - ``spi_sclk``
     - 50 ns (20 MHz)
     - SPI shift register, bit counter, request register

The three clocks are asynchronous. Crossings use the wrappers only:
``mahlab_sync`` for toggles and levels, held words qualified by a synchronized
toggle, and ``mahlab_reset_sync`` for reset release. In ``test_mode`` the sample
and SPI domains are clocked from ``clk`` through ``mahlab_clock_mux``.

Setup uncertainty is 0.25 ns and hold uncertainty 50 ps. Insertion delay from
the core side of the ``clk`` pad to every register and SRAM clock pin is at
most 3.5 ns at the slow corner, counted flat through the partition. The
partition's own tree takes 1.6 to 2.1 ns of that, which leaves the top at most
1.4 ns from the pad to the partition's clock pin. We budget the pin at 1.2 ns
(Top clock network), so the ``clk`` pad sits on the west edge level with the
partition.

Top clock network
~~~~~~~~~~~~~~~~~

The flow builds the top's clock network from the register groups rather than
leaving it to the tree builder. In the first layout the builder put a root,
a branch and a cluster buffer, all ``sg13g2_buf_8``, under every leaf gate, so
a gate with three registers had three buffers, and the network took 6.5 mW of
the partial window (run record "Chip: partial-load power"). The network now
follows the gates, so that the buffers below a gate toggle only when the gate is
open. The clock tree stage finds the gates and their registers from the ``clk``
pad down, and every clock net has at most eight loads, the Liberty default
fanout limit of the kit's cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Placed
     - Drives
   * - Trunk
     - Lines from ``u_pad_clk``, ``sg13g2_buf_8`` where a buffer drives a
       single wire and ``sg13g2_buf_16`` where it fans out
     - One line to the partition's west end, and one over the partition's
       north edge to the east arm
     - Root gates, the test clock muxes, the sequencer's leaf gates and the
       free-running registers, in groups of at most eight
   * - Root gate
     - ``sg13g2_slgcp_1`` in ``mahlab_clocks`` (``u_cg_solver``,
       ``u_cg_map_sram`` and the other units)
     - At the centroid of its loads
     - Its leaf gates, the unit's own registers and SRAM clock pins, in
       groups of at most eight behind ``sg13g2_buf_2`` or ``sg13g2_buf_4``
       (``sg13g2_buf_8`` for a group spread wide), with a second level above
       eight groups
   * - Leaf gate
     - ``sg13g2_slgcp_1``, inferred from a register enable or placed in a
       wrapper
     - At the centroid of its registers
     - Up to eight registers directly, or one buffer beside it when the net is
       heavy; a larger gate drives groups of at most eight, each behind a
       ``sg13g2_buf_2`` or ``sg13g2_buf_4`` at the group's centre

Groups are cut by location: a set of registers is cut in two along x or y
where the two halves span least, until every group has at most eight, so that a
group stays within one cluster (the solver's select registers sit in clusters
across the west of the chip). A phase track's nine leaf gates therefore form two
groups, and the solver's largest leaf gate, with 102 registers in the first
layout, ends in 13 groups. A leaf net spread over up to 870 x 540 um gave
206 ps of clock slew in the first layout (run record "Chip: final ECO sessions
and whole sign-off"), which is why wide groups get their own small buffers.

The two roots that are open during a solve are laid out as follows.

.. list-table::
   :header-rows: 1

   * - Root gate
     - Branches
     - Groups
   * - ``u_cg_solver``
     - North arm (tracks 0 to 5 and ``u_north_sum``), corner (tracks 6 to 9
       and ``u_corner_sum``), solver centre (sequencing, walk, selects,
       compare and results)
     - Groups of up to eight leaf gates or registers, cut by location
   * - ``u_cg_map_sram``
     - North arm (maps 0 to 5), corner (maps 6 to 9)
     - Groups of up to eight sinks, cut by location, over the wrappers'
       ``u_cg_sram``, ``u_cg_read_lo``, ``u_cg_read_hi``, ``u_cg_collar``
       and ``load_q``

In each wrapper ``u_cg_sram`` drives the macro's ``A_CLK`` and ``A_BIST_CLK``
directly, and each read gate drives its 16 registers through two
``sg13g2_buf_2``. The read registers thus run one buffer behind the macro,
which adds to the read path's margin (Map read timing).

The partition's root gate ``u_cg_corr`` sits beside the partition's clock pin
behind a ``sg13g2_buf_16`` of its own, and the pin is reached 1.20 ns after the
pad (run record "Chip: clock tree from a plan"). With the partition's own tree
its registers land at about 3.0 to 3.1 ns, below the 3.5 ns limit with room for
the 5% late derate.

The trunk reaches the root gate cluster west of the partition at 0.9 ns. Its
branch over the partition's north edge reaches the east arm's roots
(``u_cg_writer``, ``u_cg_capture_sram``, ``u_cg_code_sram`` and the sample
clock's test mux) about two ``sg13g2_buf_16`` stages later, at about 1.2 ns.
The east arm's groups are compact, so their group buffers hang from the root
buffer without a branch level, and their registers land at 2.5 to 2.9 ns,
inside the same range as the west.

The sequencer's leaf gates and the free-running registers (synchronizers,
reset logic and the wake-up logic in ``mahlab_clocks``) hang on the trunk one
gate level above the rest. Their trunk groups get delay stages until their
registers are within 0.05 ns of the root gates' registers on average. Delay
cells take the gap while it exceeds 0.3 ns and ``sg13g2_buf_2`` the rest, since
a delay cell gives far more delay for its switching energy. On the placed chip
of the frozen RTL the latest register, in the partition, is clocked 3.10 ns
after the pad, and with the changed solver 3.18 ns, where the network takes
2.89 mW of the partial window against its 2.5 mW budget (run record "Chip:
clock tree from a plan", estimated from placement).

.. list-table:: Insertion from ``u_pad_clk``, slow corner
   :header-rows: 1

   * - Segment
     - Budget (ns)
   * - Trunk, pad to the root gates' clock pins
     - 0.9
   * - Root gate, root, branch and group buffers
     - 1.3
   * - Leaf gate and its small buffer, to the registers
     - 0.6
   * - Top registers and SRAM clock pins
     - 2.8 (limit 3.5)
   * - Partition root gate, to the partition's clock pin
     - 0.3, so the pin sees about 1.2
   * - Partition's own tree
     - 1.6 to 2.1
   * - Partition registers
     - 2.8 to 3.3 (limit 3.5)

The stage delays come from the kit's slow-corner Liberty at 0.1 to 0.2 ns
input slew. A ``sg13g2_slgcp_1`` into eight registers takes about 0.33 ns, a
``sg13g2_buf_2`` into eight registers about 0.27 ns, a ``sg13g2_buf_4`` into
eight gates about 0.3 ns, and the ``sg13g2_buf_8`` and ``sg13g2_buf_16`` over
long branches 0.35 to 0.45 ns with their wires. The 0.7 ns between the top
registers' 2.8 ns and the limit covers the step from estimated to extracted
wires and repair. Top registers at 2.6 to 3.0 ns are 1.4 to 1.8 ns behind the
partition's pin at 1.2 ns, the relation that the partition's port budgets
assume (run record "Chip: clock tree, routing and final database"). The
partition's port constraints are checked against it again once the top has
its tree.

At least 92% of flops must sit behind a leaf gate. We keep 97% or more
(99.5% in ``chip_signoff_eco``), and every register that the solver change
adds is gated. Every root and leaf gate keeps its test enable on ``scan_en``,
so in ``shift`` all gates are open and the chains see the same network.

The SRAM macros must not be accessed in test mode. With every gate open in
shift, ``A_MEN`` and ``A_WEN``, which come from scan flops, would make random
reads and writes on up to 13 macros at 25 MHz (about 13 mW that no budget or
IR case covers). Synthesis ties every clock gate's test enable to
``scan_en``, so a macro gate cannot be held closed by its own enable. Each
wrapper therefore ANDs the macro's functional and BIST memory enables
(``A_MEN``, ``A_BIST_MEN``, and ``B_MEN``, ``B_BIST_MEN`` of the two-port
macros) with NOT ``test_mode``. The macros are in no chain and are tested by
BIST in functional mode, so nothing is lost.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Settings
   * - ``func``
     - 117.5 MHz
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - 25 MHz on ``clk``
     - ``test_mode`` = 1, ``scan_en`` timed from the tester; eight chains
   * - ``bist``
     - 117.5 MHz
     - ``test_mode`` = 0, BIST pins of the SRAMs selected

The partition has ``func`` and ``shift`` only. In ``shift`` the scan enable is
not held: the tester drives it with the same input budget as ``scan_in``, so its
edges into the scan flops and the clock gates' test enables are timed, and so are
the capture cycles between shifts, at the shift rate. The tester holds ``rst_n``
high through shift and capture, so that the reset bypass of test mode resets
nothing and no reset path needs timing there.

Resets
------

``rst_n`` is asserted asynchronously and released through a synchronizer in
each domain. The SPI domain is the exception: its frame logic is reset by
``spi_cs_n`` high, and its request register by the chip reset as released in
the core domain, so that no SPI reset waits for SCLK edges. The register file
adds a core soft reset and a capture reset (interface, Resets). In
``test_mode`` all of them are replaced by ``rst_n`` itself.

Clock gating and power
----------------------

Each unit has a root clock gate (capture writer, partition, map update,
solver, register file, BIST), and synthesis infers leaf gates from register
enables below the roots, using ``sg13g2_slgcp_1`` with its test enable on
``scan_en``. Every SRAM macro has its own gate and is enabled only in cycles
that access it. The aim is 97% of flops behind a gate; only synchronizers,
reset logic and test control stay free.

The power budgets are set against full load, the correlation passes of the
sustained workload. With only capture running, standard-cell power must be at
most 15% of full load. With only the solver running, at most 40%. Ungated
flops would spend most of these budgets, which is why the solver's read
registers load only the 16-bit half that they need.

Static IR drop must stay within 2% of the supply at 1.25 times full-load
power, which is 1.6% at full load. It is shared as 1.1% at the top and 0.5%
inside the partition, since the drops of the two levels add.

Partial-load power budget
-------------------------

The partial window (solver only, correlation array stopped) may spend at most
40% of the full window's standard-cell power. On the routed chip of
``chip_signoff_eco`` (commit 8204732) it spent 18.12 of 28.03 mW, 64.6%. The
solver and its map read registers ran every cycle of the walk, and the top's
clock tree alone took 6.5 mW of the window. Neither the solver change nor the
clock network above is enough without the other (run record "Chip: partial-load
power").

The limit is a ratio, and the clock network change lowers both windows. The
first layout's full window was 24.66 mW at synthesis with ideal clocks and
28.03 mW routed, so the top's clock network and wires added 3.37 mW to it.
The new network replaces the ``sg13g2_buf_8`` stages under every leaf gate
that runs in correlation (capture read registers, code store reads, the
sequencer, the map update in 16 of 519 cycles) and the free-running root's
delay chains, so the routed full window is expected to fall by 1 to 2 mW, to
26 to 27 mW, and by at most 3.37 mW. Every target is therefore the ratio of
the two windows measured in the same run. The mW figures below are guides for
a full window of 28.0 mW and scale with it.

We budget the partial window at 36% of the full window on the routed chip
(10.1 mW at 28.0 mW, 9.4 mW at 26.0 mW), which keeps 4 points of the limit
for what routing and repair add beyond our estimates. The macros' own power
is outside the budget, as for every power limit here.

.. list-table::
   :header-rows: 1

   * - Part
     - Contains
     - First layout (mW)
     - Budget (% of full)
     - Guide at 28.0 mW
   * - Solver registers and logic
     - ``u_solver`` with its ten phase tracks and both arm sums
     - 7.85
     - 16.1
     - 4.5
   * - Map read path
     - ``u_maps`` without the macros (request select, wrapper gates'
       enables, ``load_q``, read registers, BIST collars)
     - 2.43
     - 6.4
     - 1.8
   * - Clock network active in the window
     - The trunk, the free-running root, and everything below
       ``u_cg_solver``, ``u_cg_map_sram`` and ``u_cg_regfile`` down to the
       leaf gates' small buffers, including balance and hold cells on clock
       nets. Also the closed root gates on the trunk, the ``clk_sample`` tree
       with its 72 flops' clock pins and the ``clk_spi`` tree during host
       polling.
     - 7.80
     - 8.9
     - 2.5
   * - Sequencer, map update and the rest
     - ``u_sequencer``, the register file's wake-ups, synchronizers, and the
       leakage of every idle unit and of the partition
     - 1.01
     - 4.6
     - 1.3
   * - Total
     -
     - 19.09
     - 36.0
     - 10.1

The first-layout column is the by-unit split of ``chip_signoff_first``
(commit 7eba5d2), whose window came to 19.09 mW. Its map read path holds the
SRAM wrappers only, and the request select sits in its last row.

In the workload's partial window the front end is unpowered
(``FE_CONTROL.power`` clear, ``fe_en[0]`` low), but the bench runs ``fe_clk``
freely, so the sample clock's tree is counted. A host that powers the front
end during a solve adds the sample domain's registers as well.

The map read path loads the same 190 flops in every walk cycle as before, and
the read skip saves nothing in the workload. Its cut from 2.43 to 1.8 mW rests
only on the readers held still (the BIST collars' comparators, the map update's
maximum, the read-back select). That saving is taken from the per-unit report
of ``u_maps`` at synthesis, before and after the change. It came to nothing
(1.244 to 1.242 mW, run record "Chip: partial-load power of the solver change
at synthesis"), so the row counts at 2.4 mW, and the 0.6 mW comes out of the
margin (38% of the full window).

A register's own clock pin counts with its part. Clock nets, clock buffers and
clock gates count in the clock network. The parts may trade budget as
measurements come in, but the total of 36% stays.

Each part is measured with the workload's own activity (``make
power-windows``, which prints both windows, their ratio and the split by unit)
at three points, and the earlier points have targets of their own. The power
study's tree variants with estimated wires gave 62.0% for the first layout's
tree, and the routed chip of ``chip_signoff_eco`` gave 64.6%, so routing adds
about 2.6 points. Of the 2.2 mW of signal wires and repair buffers that layout
added to the frozen design's window on some 920 busy flops, about 1.4 mW
scales to the planned 580 (2.2 x 580/920). The three parts outside the clock
network (7.6 mW at 28.0 mW) must therefore come to about 6.2 mW at synthesis
with ideal clocks, 25.1% of the synthesized full window of 24.66 mW. The 2.6
points of routing are shared out by wire: about 0.5 point to the clock network,
whose tree-stage wires are estimated, and 2.1 points to the other three in
proportion to their budgets.

.. list-table:: Targets by point, as partial / full of the same run
   :header-rows: 1

   * - Part
     - Synthesis, ideal clocks
     - Clock tree, placement wires
     - Routed and extracted
   * - Solver registers and logic
     - 14.9% (3.7 mW)
     - 14.8%
     - 16.1%
   * - Map read path
     - 6.0% (1.5 mW)
     - 5.9%
     - 6.4%
   * - Clock network active in the window
     - not measured (ideal clocks)
     - 8.4%
     - 8.9%
   * - Sequencer, map update and the rest
     - 4.3% (1.0 mW)
     - 4.2%
     - 4.6%
   * - Total
     - 25.1% (6.2 mW)
     - 33.4%
     - 36.0% (limit 40%)

At synthesis the figures divide by the synthesized full window, which has no
top clock network. After the tree and routed they divide by that run's own
full window.

At synthesis the clock network row holds only the clock gates and muxes
(1.05 mW in the partial window), and it has no target.

The changed RTL (commit c764ab3) gives 31.0% at synthesis (7.59 of 24.47 mW,
against 39.5% for the frozen RTL). The three parts outside the clock network
come to 6.53 mW against 6.2 mW: the map read path (1.24 mW) and the rest
(0.32 mW) are inside their targets, and the solver (4.97 mW) is 1.27 mW over
its 3.7 mW (run record "Chip: partial-load power of the solver change at
synthesis").

At the tree stage with the planned tree and the placement's wire estimates, the solver
change and the later holding of the bases' inputs, the upper ``cur_q`` gate, the use and
half select bits and the split ``control_q`` (commit aff0d6f) give 37.9% (10.09 of
26.60 mW) against the 33.4% target of that point. The solver is at 4.54 mW, the map read
path at 1.94 mW and the clock network at 3.06 mW (run record "Chip: partial-load power of
the solver at the tree stage").

If a point is missed, we look first at the root-level trees, the buffers
below leaf gates, the select flags, hold delay cells and balance stages.
Recovery to 36%
~~~~~~~~~~~~~~~

Release 1.2 spends 10.40 of 26.54 mW in the routed partial window, 39.2% of full load
against the 40% limit. The solver takes 4.69 mW, the clock network 2.94 mW, the map read
path 2.17 mW and the rest 0.59 mW. We split the same RTL at the tree stage by unit,
register group, clock pin and clock cell with the workload's partial activity
(``tb/power/unit_split.tcl``, and the clock cells by the root above them). There the
window is 9.78 of 26.45 mW (37.0%): solver 4.53, clock network 2.81, map read path 1.87
and the rest 0.57 mW. Routing added 0.62 mW to it.

.. list-table:: Sources of the overrun, tree stage of release 1.2's RTL, partial window
   :header-rows: 1

   * - Source
     - What runs without work
     - mW
   * - Read data followers
     - Map reads above states that the map update's and the host read-back's selects are
       zero outside their own accesses. The RTL did not do that: the map update's
       operand ``map_dout[merge_slot_q]`` and the read-back ``map_dout[map_host_slot]``
       kept their last slot, so the map update's two 16-bit compares and the read-back
       mux followed one map's read register in every walk cycle
     - 0.12 in ``u_map_update``
   * - Registers clocked without a change
     - ``fresh_q`` (ten flops) is clocked in every walk cycle and never changes in the
       workload, whose n steps exceed one sample. ``bist_fail`` (ten flops) is clocked in
       every cycle that the map group runs
     - 0.10
   * - Half select bits
     - ``half_1_q`` and ``half_2_q`` (twenty flops) are clocked in every walk cycle, and
       their two leaf gates feed registers spread over every map's cluster
     - 0.19 in flops, 0.06 in their leaf trees
   * - Leaf gates that stay shut
     - 97 gates stay shut on a running clock, among them five gates of every track (the
       three steps, their sign bits and the plane base) and 24 gates of the solver's grid
       decision. They cost their own clock pins, and they take a third of the sinks of
       the solver root's groups
     - 0.17 in the gates
   * - The north sum spread out
     - The placer spread ``u_north_sum`` over 582 by 274 um toward the solver, so the
       96 read data nets of the north arm leave the channel at full width. Its own nets
       switch 0.26 mW
     - part of 0.26 and of the read registers' 0.32
   * - SRAM input hold
     - 325 ``sg13g2_buf_1`` on the maps' address pins, which toggle with every read. The
       macros' address hold time is 0.28 to 0.64 ns at the fast corner
     - part of 0.19
   * - SRAM reads of a repeated word
     - None in the workload. Every n step is 2.15 to 7.25 samples, so every hypothesis
       reads another word, and a repeated sample is already skipped
     - 0
   * - Tree stages under idle units
     - The trunk's east line runs to the closed east-arm roots. It also clocks the
       capture domain's synchronizers, which must keep their clock
     - 0.15

Two changes hold still what has no work, and neither touches the tracks' adder loop, the
map read path from the macro to its read register, or the seven-cycle latency.

1. The map update's operand and the host read-back select a slot only in their own
   cycles. The map update's select is its merge slot decoded with ``merge_valid_q`` and
   not ``merge_first_q``, which hold for the two cycles in which the read register has
   the merged word. The read-back's is the host slot decoded with the register file's
   capture cycle (``map_host_capture``, two cycles after ``map_host_men``), the cycle in
   which the register file takes the word. Both selects are zero during a solve, and they
   come from registers, so the compare path gains no gate.
2. ``bist_fail`` of each single-port wrapper (the ten maps and the code store) is clocked
   through a gate of its own (``u_cg_collar``) only while its collar compares or while it
   is set, so that it clears in the cycle after the compare. The two capture wrappers
   keep theirs, since their group's root is shut in the partial window.

``u_cg_collar`` is a leaf gate with its test enable on ``scan_en``, it takes the place of
the flag among the map root's sinks, and no clock level is added. The correlation path,
the walk order, the re-centring and the interface are unchanged.

At the tree stage, against a build of release 1.2's RTL on the same partition views, the
two changes take the partial window from 9.81 to 9.45 mW and the full window from 26.46 to
26.41 mW, 35.8% against 37.1%. The map update falls from 0.12 to 0.01 mW, the register
file from 0.057 to 0.018 mW, and the map read path from 1.91 to 1.74 mW, since the read registers no longer drive the followers' inputs and the flags
stop. Routed, in release 1.3, which holds both changes, the partial window is 10.25 of
26.65 mW, 38.4% of full load: solver 4.61, map read path 1.94, clock network 3.22 and the
rest 0.48 mW.

These were tried or judged and left out:

* The half select in the wrappers. Each map wrapper kept a flag of the half that loaded
  last, and the arm sums took it in place of ``half_2_q``, so ``half_1_q`` and
  ``half_2_q`` went. At the tree stage the ten flags spent 0.121 mW driving the selects
  across to the arm sums, against 0.186 mW for the twenty flops they replaced, and they
  took the map root to 71 sinks, over the 64 of one level. The root then got a second
  level, which added 0.07 mW to the partial window and 0.11 mW to the full one.
* The north sum drawn into the channel under the middle north map, keeping the placer's
  relative order of its cells (a placement region cannot hold it, since the global placer
  counts the partition's area into every region and diverges, GPL-0304). At the tree stage
  the window was 9.62 mW with it and 9.45 mW without, and setup +0.010 ns against
  +0.135 ns, because the sum's path to the compare grew and the read registers' nets did
  not shrink as expected.
* ``fresh_q`` on a gate of its own. An enable formed from the read skip's carry alone
  lets the flag move only one way and drops reads that the walk needs (review below).
  A correct enable saves about 3 uW a flop against the gate's own clock pin, and it
  needs the scan enable inside every track.
* One gate for a track's steps and plane base, and one for the grid decision. Synthesis
  turns a hold in a register's D mux back into an enable of its own, so the merged gates
  would need explicit gates, and a gate over more than 64 flops adds a buffer level in
  front of registers that start the adder's path.
* Delay cells for the SRAM inputs' hold. The kit's Liberty at the typical corner gives
  ``sg13g2_dlygate4sd3_1`` 0.42 ns for 0.021 pJ a transition and ``sg13g2_buf_1``
  0.115 ns for 0.0061 pJ, the same energy for the same delay.
* The corner sum drawn in east of the corner maps. It displaced phase tracks 8 and 9 by
  up to 386 um, and their paths missed setup by 1.3 ns after placement.

.. list-table:: Budget of the routed partial window at 36% of full load, in mW, with the
   tree stage of release 1.2's RTL and its full and idle windows beside it
   :header-rows: 1

   * - Part
     - Partial, release 1.2 routed
     - Partial, tree stage
     - Partial budget (share of 26.54 mW)
     - Full, tree stage
     - Idle, tree stage
   * - Solver registers and logic
     - 4.69
     - 4.53
     - 4.40 (16.6%)
     - 0.01
     - 0.00
   * - Map read path
     - 2.17
     - 1.87
     - 1.95 (7.3%)
     - 0.16
     - 0.00
   * - Clock network active in the window
     - 2.94
     - 2.81
     - 2.70 (10.2%)
     - 9.98
     - 0.76
   * - Sequencer, map update and the rest
     - 0.59
     - 0.57
     - 0.50 (1.9%)
     - 16.30 (partition 14.71)
     - 0.25
   * - Total
     - 10.40 (39.2%)
     - 9.78 (37.0%)
     - 9.55 (36.0%)
     - 26.45
     - 1.01 (3.8%, limit 15%)

This table replaces the per-part guides of the tables above for the routed chip. It
raises the clock network's share above the earlier 2.5 mW guide and takes the difference
from the rest of the chip, which change 1 clears. The changes reach 0.37 mW at the tree
stage, short of the 0.8 mW that 36% needs there, so 36% is not reached with them. What is
left is spread over the tracks' own flops and logic, the read registers and the trees that
clock them every cycle, and the 0.62 mW that routing adds.

Test
----

Scan uses eight chains at 25 MHz, four inside the partition and four at the
top. With 16 lanes the partition has 3,015 flops (753 or 754 a chain) and the
top 5,139 (about 1,285 a chain), so one load takes about 51 us.

The flow stitches the chains after global placement. Each level orders its
flops along 40 um columns, up one column and down the next, and cuts the order
into equal chains, so a chain stays local and its hops are short. A buffer
joins each chain to its scan input and output. The top's sample-domain and
SPI-domain flops (72 and 131) sit inside its first chain. In shift they take
clk through the test clock muxes, on branches of their own, so a lockup latch
(``sg13g2_dllrq_1``, transparent while the launching clock is low) stands at
each change of domain and holds the bit for half a cycle. Every chain thus
begins and ends on a core-clock flop, against which the scan ports are timed.
No chain ends on a synchronizer's first stage, whose output must reach only
the second stage.

The flow holds ``test_mode`` at 0 and leaves ``scan_en`` free, so the scan
enable gets a buffer tree and the shift paths get hold repair. Outside shift,
``scan_out`` follows a functional register and is only bounded, like ``fe_en``.

Memory BIST runs March C- (10 N operations, at most 5,200 cycles) on the
selected SRAMs in parallel, through each SRAM's BIST pins. A collar beside
each SRAM registers its read data before the compare.

Floorplan
---------

The die is rectangular with 64 pad sites: 20 on the north and south edges, 12
on the east and west. The northeast corner, 40% of the die width by 40% of
its height, is kept free for the front end of the next part. Its eight north
and four east sites carry I/O fillers only, and no cell, grid or signal wire
enters it. The core is the L around it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pads
   * - East (8 used, stacked from the south-east corner)
     - ``fe_clk``, ``fe_i``, ``fe_q``, ``fe_en[1:0]``, VDD, VSS, IOVSS
   * - West (12)
     - ``clk``, ``rst_n``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``,
       ``spi_miso``, ``irq``, 2 VDD, 2 VSS, IOVDD
   * - South (20)
     - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``, VDD,
       VSS
   * - North (6 used, from the north-west corner)
     - 2 VDD, 2 VSS, IOVDD, IOVSS

Regions follow the data flow. The east arm, below the notch and beside the
sample pads, holds the two capture SRAMs facing each other across a channel
with their read registers, and the code store along the south edge. The L
corner holds the partition, fed from the east, the solver west of it, and the
SPI target, register file and BIST controller near the west pads. The north
arm holds six map SRAMs in two facing rows across a channel of at least
120 um, and the last four maps sit in the corner as two facing pairs whose
channel opens east toward the solver. SRAMs are never rotated (R0 or MX),
stand flush with the core edge or at least 40 um apart, and have Metal1 to
Metal4 blocked over them.

The power grid uses Metal1 rails, TopMetal1 and TopMetal2 straps over the L,
and Metal5 straps over every SRAM down to its Metal4 pins. Signals route on
Metal1 to Metal5. The partition has its supply pins on TopMetal1 and is joined
from TopMetal2.

The die size is derived from the first synthesis in the run records; the
floorplan section of the README gives the current outline.

Verification
------------

A bit-exact Python model (model/) gives the expected maps and solver results,
and writes the vectors that the chip testbench reads (tests/cases/). The
testbench drives only the chip's pins. Its runs are listed in the testbench
README. The sustained workload captures a full 16,384-sample burst, runs at
least 40 passes and then a solve of at least 1,000 hypotheses, and prints the
throughput figures and the window bounds used for power.
