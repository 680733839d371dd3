Mahlab-ACQ integration notes
============================

Mahlab-ACQ is a 3,500 x 2,650 um die in IHP SG13G2 with a ring of 64 pad
sites, 46 of them used. The core runs from a 1.2 V supply and the pads from
3.3 V. A host drives the chip over SPI, and an external front end feeds it
1-bit I/Q samples with its own clock. These notes give what a board or a
larger die needs around it. The pins, frames and registers are specified in
the Mahlab-ACQ interface document, and the layout in the Mahlab-ACQ
specification (Floorplan).

Pad ring
--------

The ring is 320 um deep: 70 um from the die edge to the bond pads, a 70 x 70 um
bond pad, and the 180 um deep I/O cell. Every pad cell is 80 um wide, and its
bond pad is centred on it. The sites below are the ones that
``flow/chip/floorplan.tcl`` places for the netlist of ``rtl/mahlab_chip.sv``,
read back from the floorplan database of commit 41de4bf.
Sites are numbered from the west on the north and south edges and from the
south on the east and west edges, and the centre is the pad's x (north, south)
or y (east, west) in die coordinates. The pitch is 143 um on the south and
north edges, 167.5 um on the west and 156.25 um on the east, where the eight
used sites are stacked from the south-east corner to stay clear of the kept
corner.

West edge:

.. list-table::
   :header-rows: 1

   * - Site
     - Centre (um)
     - Pad cell
     - Net
     - Drive
   * - 1
     - 404
     - ``sg13g2_IOPadVss``
     - VSS
     - supply
   * - 2
     - 571
     - ``sg13g2_IOPadVdd``
     - VDD
     - supply
   * - 3
     - 739
     - ``sg13g2_IOPadOut4mA``
     - ``irq``
     - 4 mA
   * - 4
     - 906
     - ``sg13g2_IOPadIn``
     - ``rst_n``
     - input
   * - 5
     - 1,074
     - ``sg13g2_IOPadIn``
     - ``clk``
     - input
   * - 6
     - 1,241
     - ``sg13g2_IOPadOut16mA``
     - ``spi_miso``
     - 16 mA
   * - 7
     - 1,409
     - ``sg13g2_IOPadIn``
     - ``spi_mosi``
     - input
   * - 8
     - 1,576
     - ``sg13g2_IOPadIn``
     - ``spi_cs_n``
     - input
   * - 9
     - 1,744
     - ``sg13g2_IOPadIn``
     - ``spi_sclk``
     - input
   * - 10
     - 1,911
     - ``sg13g2_IOPadIOVdd``
     - IOVDD
     - supply
   * - 11
     - 2,079
     - ``sg13g2_IOPadVdd``
     - VDD
     - supply
   * - 12
     - 2,246
     - ``sg13g2_IOPadVss``
     - VSS
     - supply

South edge:

.. list-table::
   :header-rows: 1

   * - Site
     - Centre (um)
     - Pad cell
     - Net
     - Drive
   * - 1 to 8
     - 392 to 1,393
     - ``sg13g2_IOPadIn``
     - ``scan_in[0]`` to ``scan_in[7]``
     - input
   * - 9
     - 1,536
     - ``sg13g2_IOPadIn``
     - ``scan_en``
     - input
   * - 10
     - 1,679
     - ``sg13g2_IOPadVdd``
     - VDD
     - supply
   * - 11
     - 1,822
     - ``sg13g2_IOPadVss``
     - VSS
     - supply
   * - 12
     - 1,965
     - ``sg13g2_IOPadIn``
     - ``test_mode``
     - input
   * - 13 to 20
     - 2,108 to 3,109
     - ``sg13g2_IOPadOut16mA``
     - ``scan_out[0]`` to ``scan_out[7]``
     - 16 mA

East edge:

.. list-table::
   :header-rows: 1

   * - Site
     - Centre (um)
     - Pad cell
     - Net
     - Drive
   * - 1
     - 398
     - ``sg13g2_IOPadVdd``
     - VDD
     - supply
   * - 2
     - 554
     - ``sg13g2_IOPadVss``
     - VSS
     - supply
   * - 3
     - 711
     - ``sg13g2_IOPadOut4mA``
     - ``fe_en[0]``
     - 4 mA
   * - 4
     - 867
     - ``sg13g2_IOPadOut4mA``
     - ``fe_en[1]``
     - 4 mA
   * - 5
     - 1,023
     - ``sg13g2_IOPadIOVss``
     - IOVSS
     - supply
   * - 6
     - 1,179
     - ``sg13g2_IOPadIn``
     - ``fe_i``
     - input
   * - 7
     - 1,336
     - ``sg13g2_IOPadIn``
     - ``fe_clk``
     - input
   * - 8
     - 1,492
     - ``sg13g2_IOPadIn``
     - ``fe_q``
     - input

North edge, where the even sites carry pads and the odd ones I/O fillers:

.. list-table::
   :header-rows: 1

   * - Site
     - Centre (um)
     - Pad cell
     - Net
     - Drive
   * - 2
     - 535
     - ``sg13g2_IOPadVdd``
     - VDD
     - supply
   * - 4
     - 821
     - ``sg13g2_IOPadVss``
     - VSS
     - supply
   * - 6
     - 1,107
     - ``sg13g2_IOPadIOVdd``
     - IOVDD
     - supply
   * - 8
     - 1,393
     - ``sg13g2_IOPadIOVss``
     - IOVSS
     - supply
   * - 10
     - 1,679
     - ``sg13g2_IOPadVdd``
     - VDD
     - supply
   * - 12
     - 1,965
     - ``sg13g2_IOPadVss``
     - VSS
     - supply

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Net
     - Nominal
     - Corners (slow, fast)
     - Pads
   * - VDD
     - 1.2 V
     - 1.08 V, 1.32 V
     - Six: west 2 and 11, south 10, east 1, north 2 and 10
   * - VSS
     - 0 V
     - ground
     - Six: west 1 and 12, south 11, east 2, north 4 and 12
   * - IOVDD
     - 3.3 V
     - 3.0 V, 3.6 V
     - Two: west 10, north 6
   * - IOVSS
     - 0 V
     - ground
     - Two: east 5, north 8

Every pad cell takes all four supplies from rails that run through the pad
cells and fillers around the whole ring. The core grid is
joined to the VDD and VSS pads by straps from their core-side pins. The static IR
drop of the routed chip, fed at these pads, is 0.554% on VSS and 0.501% on VDD
at full load against a 1.1% share for the top level, and the chip draws
37.91 mW at full load at the typical corner (sign-off of release 1.3). No order
between the two supplies has been checked, so the board should have both stable
before it releases ``rst_n``.

Power-up and reset
------------------

1. Bring up VDD and IOVDD with ``rst_n`` low, ``spi_cs_n`` high, and
   ``test_mode`` and ``scan_en`` low. The two test pins stay low in normal
   use, because ``test_mode`` reroutes every clock and reset.
2. Start ``clk`` at 117.5 MHz. The reset synchronizers release on its edges.
3. Hold ``rst_n`` low for at least 100 ns, the shortest pulse that the
   testbench applies. While it is low, ``irq``, ``fe_en[1:0]`` and
   ``spi_miso`` are 0.
4. Release ``rst_n``. The first SPI frame may start (``spi_cs_n`` falling)
   100 ns later. Reading ``ID`` (0x4D414301) is a good first frame.
5. Set ``FE_CONTROL.power`` to raise ``fe_en[0]`` and start the front end.
   ``fe_clk`` must run before the first capture, since the sample domain
   leaves its reset on ``fe_clk`` edges. Give the front end whatever settling
   time it needs before the first ``COMMAND``.

The chip reset, the core soft reset and the capture reset, and what each
clears, are described in the interface document (Resets).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pad
     - Source
     - Frequency
   * - ``clk_core``
     - ``clk``, west 5
     - Board oscillator or tester
     - 117.5 MHz (8.5106 ns), 25 MHz in scan shift
   * - ``clk_sample``
     - ``fe_clk``, east 7
     - Front end, forwarded with ``fe_i`` and ``fe_q``
     - 16.368 MHz (61.095 ns)
   * - ``clk_spi``
     - ``spi_sclk``, west 9
     - Host, only inside frames
     - At most 20 MHz (50 ns)

The three clocks are asynchronous to each other. The core's timing allows
0.25 ns of setup and 50 ps of hold uncertainty on each, and the board inputs
are assumed to have 1 ns edges. In ``test_mode`` the sample and SPI domains
run from ``clk``.

Interface timing
----------------

The budgets below are the ones the chip is timed against at its pins. Setup
is checked at the slow corner and hold at the slow and fast corners, with 5%
on-chip variation, and every output drives a board load of 10 pF.

.. list-table::
   :header-rows: 1

   * - Signal
     - Reference
     - Budget
   * - ``spi_mosi``, ``spi_cs_n``
     - Rising ``spi_sclk``
     - Change between 0 and 22 ns after a rising edge and are sampled at
       the next one, 28 ns later at 20 MHz
   * - ``spi_miso``
     - Rising ``spi_sclk``
     - Launched on the edge at which the host samples the previous bit, and
       valid within 25 ns of it
   * - ``spi_cs_n``
     - Frame
     - Rises at least 25 ns after the last falling ``spi_sclk`` edge, stays
       high at least 100 ns between frames, and falls at least 100 ns after
       ``rst_n`` rises
   * - ``fe_i``, ``fe_q``
     - Rising ``fe_clk``
     - Change between 2 and 24 ns after a rising edge and are sampled at
       the next one
   * - ``fe_en[1:0]``, ``irq``
     - Their registers
     - At most 20 ns to the pin (quasi-static levels, see below)
   * - ``scan_in[7:0]``, and ``scan_en`` in shift
     - Rising ``clk``
     - Change at most 40% of the period (16 ns in shift) after a rising edge
   * - ``scan_out[7:0]``
     - Rising ``clk``
     - In shift, valid 60% of the period (24 ns) after the rising edge.
       Outside shift they only follow a register, bounded at 20 ns
   * - ``rst_n``
     - None
     - Asynchronous. Its release is synchronized in each clock domain

``fe_en`` and ``irq`` change at most once per operation, and the front end and
the host read them as levels, so they are only bounded from their registers.
Their 4 mA pads take about 9.1 ns into 10 pF with 14 ns edges (below), which
the 20 ns bound covers. On release 1.2's placement, ``irq`` reaches its pin
11.4 ns and ``fe_en[0]`` 11.8 ns after their registers' clock pins.

The routed chip of release 1.3 (commit ``b5cea10``, run record "Release 1.3")
meets every budget above in every mode at every corner: its sign-off's slack
check passes. A mode-0 host that changes ``spi_mosi`` on the falling edge of
``spi_sclk`` does so 25 ns after the rising edge at 20 MHz, 3 ns past the
22 ns budget; the chip is timed against the budget, not against that edge.

Output pads
~~~~~~~~~~~

The delays and edges come from the kit's slow I/O Liberty (1.08 V core, 3.0 V
I/O, 125 C) at 10 pF, interpolated at the transition that each pad sees at its
core-side input (``c2p``). Those transitions were measured at the slow corner
on a placement of commit 41de4bf (the flow's floorplan, power grid and
placement steps, with the partition's abstract and the placer's wire
estimates). The routed chip's were not measured. Delays are from 50% to 50%
and edges from 10% to 90%, without the 5% on-chip variation.

.. list-table::
   :header-rows: 1

   * - Output
     - Pad cell
     - Drive
     - ``c2p`` transition, rise and fall (ns)
     - Delay, rise and fall (ns)
     - Edge, rise and fall (ns)
   * - ``spi_miso``
     - ``sg13g2_IOPadOut16mA``
     - 16 mA
     - 1.18, 1.05
     - 4.79, 4.12
     - 3.75, 3.55
   * - ``scan_out[7:0]``
     - ``sg13g2_IOPadOut16mA``
     - 16 mA
     - 0.51 to 1.06, 0.43 to 0.94
     - 4.45 to 4.73, 4.07 to 4.11
     - 3.75, 3.55
   * - ``fe_en[1:0]``, ``irq``
     - ``sg13g2_IOPadOut4mA``
     - 4 mA
     - 1.01 to 1.20, 0.89 to 1.07
     - 9.08 to 9.17, 8.66 to 8.67
     - 14.17, 13.33

The edges do not depend on the input transition. The rise delays grow with it
by about 0.4 to 0.5 ns per ns, and the fall delays hardly at all.

The 10 pF board load lies above the ``max_capacitance`` that the Liberty gives
for these pads (0.66 pF at 4 mA, 2.1 pF at 16 mA), though inside its delay
tables, which reach 15 pF. The sign-off configuration lists the outputs as
board loads for that reason.

Test access
-----------

Scan uses eight chains and shifts at 25 MHz on ``clk``, with ``test_mode`` = 1
and ``scan_en`` = 1. Capture cycles use ``scan_en`` = 0 with ``test_mode``
still 1. In ``test_mode`` every asynchronous reset comes straight from
``rst_n``, which must stay high during shift and capture, and the sample and
SPI domains take ``clk`` through their test clock muxes.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Level
     - Flops
   * - 0 to 3
     - ``scan_in[3:0]`` to ``scan_out[3:0]``
     - ``mahlab_corr``
     - 753, 754, 754, 754
   * - 4 to 7
     - ``scan_in[7:4]`` to ``scan_out[7:4]``
     - ``mahlab_chip``
     - 1,227, 1,227, 1,227, 1,227

The lengths are those of release 1.3 (commit ``b5cea10``), as its scan shift
simulations of the final netlists count them; chain 4 holds three lockup
latches besides its 1,227 flops. The top's 4,908 flops are cut into four equal
chains. Chain 4 also holds the sample-domain and SPI-domain flops,
with a lockup latch at each of its three changes of clock domain. All 7,923
scan flops of both levels are on a chain, and every chain shifted correctly on
the final netlists of release 1.3. A full load of the longest chain takes 1,227
cycles, 49.1 us at 25 MHz. No ATPG pattern set has been
generated.

Memory BIST runs in functional mode at 117.5 MHz and is driven over SPI. The
host writes the SRAMs to test into ``BIST_CONTROL`` (all 13 after reset),
writes ``COMMAND`` = 0x10, and waits for ``IRQ_STATUS.bist_done``, at most 5,200
core cycles (44 us) later. ``BIST_STATUS`` then gives pass or fail and one
failure bit per SRAM, and ``BIST_FAIL`` the first failing SRAM and address.
BIST overwrites the SRAMs it tests.

Kept corner
-----------

The north-east corner, x above 2,100 um and y above 1,590 um (60% of the die
width and height), is kept for the front end of the next part. The core's L
stays 10 um clear of it. Placement and routing blockages on every routing
layer cover it out to the pad ring, so no cell, power grid or signal wire
enters it, and only metal fill does. Its eight north and four east sites hold
I/O fillers alone, so the ring and its supply rails run through unbroken. The front-end pads and the capture SRAMs sit just south of it on the
east edge.

Hand-off
--------

``make handoff`` collects the views below under ``build/handoff/``. The SRAM
and pad views come from the kit and are not part of it.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Variants
   * - GDS with seal ring and fill
     - ``mahlab_chip`` (the partition inside)
     - one
   * - Scan-inserted netlist (Verilog)
     - ``mahlab_chip``, ``mahlab_corr``
     - one each
   * - LEF
     - ``mahlab_chip``, ``mahlab_corr``
     - one each
   * - Liberty
     - ``mahlab_chip``, ``mahlab_corr``
     - slow (1.08 V, 125 C), typical (1.2 V, 25 C), fast (1.32 V, -40 C)
   * - SPEF
     - ``mahlab_chip``, ``mahlab_corr``
     - one per corner
   * - SDC
     - ``mahlab_chip``, ``mahlab_corr``
     - ``func``, ``shift`` and ``bist`` for the chip, ``func`` and ``shift``
       for the partition
   * - Manifest
     - all
     - every file with its size, checksum, commit and run

Every view comes from the final databases of the two levels, never from an
earlier stage, and a missing input stops the run. The files are named by
level, corner and mode: ``gds/mahlab_chip.gds``,
``netlist/LEVEL.v``, ``lef/LEVEL.lef``, ``lib/LEVEL_CORNER.lib``,
``spef/LEVEL_CORNER.spef`` and ``sdc/LEVEL_MODE.sdc``, with ``slow``, ``typ``
and ``fast`` as corners. ``manifest.tsv`` gives each file's size and SHA-256,
the commit that ran the target, the checksum and date of every database and
view it was made from, and the number of flops on a scan chain in each
netlist. A netlist whose flops are not stitched is refused.

The timing models are written one corner a session, because with several
corners loaded the fast model takes the slow corner's clock to output. They
are read from constraints that set no input driver, so an arc starts at the
port, with propagated clocks and the level's parasitics of that corner. The
partition's models are the ones the chip flow and the chip's sign-off read
(``make corr-views``). They are timed as sign-off times the partition: with the
flow platform's cell Liberty and the extraction at sign-off's scaling of the
corner (nominal at typical). ``write_timing_model`` sets the derates aside, so
each input's setup and hold margin is timed again in the same session with the
partition's 5% derates and written over the model's figure; at the fast corner
that adds 42 to 61 ps of hold margin. A check then holds every clock-to-output
table of the three models slower at slow than at typical, and at typical than
at fast. The chip's own models are still written without the derates.

The flow extracts at nominal. The SPEF copies carry the capacitance unit that
sign-off applies at each corner: 1.12 pF at slow, 1 pF at typical and 0.88 pF
at fast.

Each SDC is the level's constraints file read with ``SIGNOFF_MODE`` set, the
clock tree taken as built and every corner's parasitics loaded, then written
out flat by ``write_sdc``. The partition's port budgets then name the
reference register that sign-off would pick, so the written file needs
neither the sign-off helper nor the environment. Read back on the final
layouts of run ``handoff_first``, the partition's func file and the chip's
func, shift and bist files gave the same worst setup and hold paths as the
constraints file, within the 0.1 ps of their four digits.

Power and IR reports
--------------------

``make power-report`` runs the sustained workload on the final netlists of
both levels, like ``make power-windows``, and splits the idle, full-load and
partial-load windows by unit: the partition, capture, code store, map update,
map bank, solver, sequencer, register file, SPI target, BIST, clocks and
resets, and the top level (trunk and repair buffers, pads). Each unit's power
is given as logic, clock network (tree buffers, clock gates and muxes), SRAMs
and pads. The report names the bench run, the window bounds and the SAIF file
behind each window.

The static IR drop of VDD and VSS is solved at each level with OpenROAD's
``analyze_power_grid``, with each instance's power from the workload, at the
full window's power, at 1.25 times that power, and at the partial window's
power, which reads all ten map SRAMs every cycle. The chip is fed at its
supply pads and the partition at its own supply pins, where the chip's drop
is read. The two drops add, so the report gives the top's drop at the
partition's pins, the partition's own drop and their sum against the
specification's shares (1.1% top, 0.5% partition, 1.6% together at full load,
2% at 1.25 times full load). The pads' own current is left out. A small map
of both rails through both levels is written beside the report.

Open items
----------

The layout delivered is that of release 1.3, commit ``b5cea10`` (run record "Release 1.3"),
built in steps in one clone and signed off there by the project's sign-off run. The chip
is not signed off:

* The sign-off command counts the bond pads' TopMetal2 port pins as signal routing above
  Metal5; the project's routing-layer check stands in and passes. Every other sign-off item
  of both levels passes.
* The flow's repairs read a later revision of the cells' Liberty than sign-off, which
  gives 0.208 ns less setup on the same layout. The finish stage's report of the final
  layout with sign-off's revision agrees with sign-off to 0.1 ps; integration should time
  the hand-off views, not the flow's other reports.
* The 10 pF board load lies above the output pads' own Liberty limits, inside their delay
  tables; the delays and edges above come from those tables.
* No ATPG pattern set exists yet; scan is shown only by shifting every chain.
