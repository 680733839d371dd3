Chip: partition on the south edge, wider map rows
=================================================

In ``chip_route`` the partition sat in the middle of the L corner, 370 um east of the corner
maps. Every net between the logic north of it and the logic west of it crossed that gap, and
the global router sent about 115 of them round the partition, up to 4.8 mm for 0.5 mm of
distance. Those nets gave the chip's setup, slew and capacitance misses at sign-off.

We moved the partition down until it is flush with the south core edge, keeping its east
edge on the notch line, where its pins face the east arm. The solver, sequencer and register
file now share one region between the partition's north edge (y = 1,111 um) and the north
arm maps (y = 1,784 um). The first trial with this change placed the cells as one block north
of the partition, but about 100 nets still detoured. They all ran from the north arm channel
(read registers and the north arm sum) down to the solver, and left the channel at its ends
because the three lower maps stood only 45 um apart. With 120 um between the maps of each
row, they go straight down.

The partition's clock pin is now 215 um south of the trunk's end. In the first trial its root
gate shared a trunk buffer with unit root gates 500 um to the north-east, and the partition's
registers came out at 3.595 ns of insertion, over the 3.5 ns limit. The partition's root gate
now has its own trunk buffer.

Each trial below ran placement and the clock tree with ``make chip-cts`` into a scratch folder,
then a global route alone with the flow's layer adjustments and per-micron wire figures and
no repair. A detour is a net whose guides are longer than twice its half-perimeter plus
300 um.

.. list-table:: Global route before repair, slow corner for setup, fast for hold
   :header-rows: 1

   * - Floorplan
     - Detours
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
     - Slew / cap misses
     - Wire (m)
   * - Partition centred, maps 45 um apart (``chip_route``)
     - 115
     - -3.148 / -345.1
     - -1.409
     - 211 / 51
     - 4.24
   * - Partition on the south edge
     - 100
     - -1.874 / -293.9
     - -0.775
     - 177 / 50
     - 4.11
   * - Same, maps 120 um apart
     - 1
     - -1.040 / -172.1
     - -0.190
     - 95 / 20
     - 3.91
   * - Same, partition's adjustments (0.65, 0.5, 0.15)
     - not counted
     - -1.226 / -207.4
     - -0.286
     - 130 / 29
     - 4.08

The flow keeps 0.15 on Metal2 and Metal3 and 0.1 above. Usage at global route is 14% on
Metal2, 17% on Metal3 and under 5% on Metal4 and Metal5, with no overflow.

The worst path left at global route is inside a solver phase track (``copy_walk_q`` to
``base_j_q[18]``, 38 gate levels), where the launching register's leaf gate has one tree level
more than the capturing one and its clock arrives 0.79 ns later. Repair at global route and the
ECO stage act on the data path. The tree builder does not balance leaf gates against each
other.

Partial-load power is studied apart, in ``chip_power_study``.

Route, ECO and finish
---------------------

The chip was then built at commit ``c1a65f0`` (with ``-nofsm`` synthesis, 5,139 top flops, all
on the four top chains) by ``make chip-route`` and, once the ECO stage had landed, ``make
chip-finish chip-gds``, all on 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``chip_route`` (former floorplan)
     - This run
   * - Setup WNS / TNS at global route, before repair (ns)
     - -3.148 / -345.1 (trial)
     - -0.926 / -179.6
   * - Same, after repair at global route (ns)
     - -0.921 / -24.8
     - -0.050 / -0.068
   * - Hold WNS after repair at global route (ns)
     - -1.219
     - +0.040
   * - Repair at global route
     - 1,671 s
     - 215 s
   * - Detailed route with antenna rounds
     - 3,317 s, 3 rounds
     - 6,431 s, 4 rounds, 0 violations
   * - Latest flat insertion, slow corner (``make clock-report``)
     - 3.161 ns
     - 2.985 ns (partition registers); 99.5% of flops gated

Detailed routing took twice as long as before, mostly in the four antenna rounds at the end.
One clock leaf net was still over the antenna ratio after them, and the ECO's own rounds
cleared it.

The ECO stage (``make chip-eco``) times each sign-off mode on the extracted layout with the
capacitance scaled as sign-off scales it (1.12 at the slow corner, 0.88 at the fast one),
then repairs func twice and shift once. Its report::

    mode   corner check  WNS before TNS before  count    WNS after  TNS after  count
    func   slow  setup      -0.676     -4.796     23       -0.222     -3.479     37
    func   slow  hold       -0.149     -0.248      5        0.095      0.000      0
    func   fast  hold       -0.125     -0.482     20        0.030      0.000      0
    shift  slow  hold       -0.540     -7.908     60        0.047      0.000      0
    shift  fast  hold       -0.242     -8.544    115        0.030      0.000      0

    func after its first session: setup WNS 0.016, TNS 0.000 (slow), 25 slew and 17 capacitance violators
    shift between the func and shift sessions: hold WNS -0.547 (slow), -0.245 (fast), setup WNS 6.459 (slow)

    repair session           func func_again    shift
    cells_added                84        9       44
    nets_rerouted             179       66       81
    router_violations           0        0        0
    seconds                  1153      613      631

The func sessions met setup. The shift session's 44 hold buffers, with the 81 nets routed
again around them, then took it back to -0.222 ns. Its worst paths run from the datapath
reset synchronizer into the register file's clock gate enables, which the shift mode does not
time (test_mode selects the reset bypass there), so that session cannot see what it costs
them. A last setup-only func session that keeps the shift mode's hold in view is the next
change of the stage.
