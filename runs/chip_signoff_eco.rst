Chip: final ECO sessions and whole sign-off
===========================================

The routed chip of ``chip_floorplan_south`` missed sign-off on setup (-0.060 ns on six clock
gate enables of the register file), on SRAM pin slew and load, on one clock buffer's fanout
and on clock slew at 22 register pins (``chip_signoff_south``). The routing is unchanged
here. Only the ECO stage changed, and it ran whole again by its make rule (4 threads, 69
minutes summed over 17 sessions), followed by finish and GDS.

Causes
------

The shift session's hold buffers cost func 0.24 ns of setup on the datapath reset's paths to
the register file's gate enables, and no session after it timed func. The SRAM pins, the
fanout and the clock slews had never been given to a repair. ``repair_design`` judges each
net that it touches on a Steiner estimate, and on the long, detoured nets into the SRAMs the
estimate read under the limits that the extraction exceeded. The tree builder had left one
buffer with 16 loads under the sequencer's pass gate, and leaf nets of 7 to 13 registers
spread over up to 870 x 540 um under the BIST and solver root gates, whose far registers
saw 206 ps of clock slew at the typical corner.

Changes
-------

Three func sessions now follow the shift session, each on the extraction of the one before.

- ``final`` mends what the extraction shows. Each SRAM input over 90% of the macro's
  0.595 ns slew limit gets a ``buf_4`` beside the macro (24 pins), each SRAM output over
  90% of its 64 fF load limit a ``buf_4`` that takes its loads (20 pins), and each cell net
  over 90% of the cells' 2.507 ns limit a ``buf_4`` at its driver (one net in the north arm
  sum). A clock net with more than eight loads, or with a register clock pin over 0.19 ns at
  the slow corner, is split into groups of at most eight loads within 150 um. Each group
  gets a copy of the driving buffer, or a buffer behind it where the driver's own input net
  would pass eight loads or no group lies near the driver (7 nets, 33 buffers). Setup and
  hold are then repaired with a setup margin of 0.1 ns.
- ``final_again`` and ``final_last`` size cells only, with setup margins of 0.1 and 0.2 ns.
  Repair reads a net that it touches on its Steiner estimate, which on these nets was about
  0.1 ns kinder than the next extraction. Rebuffering in a session after the electrical
  repair stopped on RSZ-0074, since the new nets' global routes do not reach every pin.

.. list-table:: func at the slow corner (setup) and fast corner (hold), extracted, C x1.12 / x0.88
   :header-rows: 1

   * - After session
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - ``shift`` (the former end of the stage)
     - -0.222
     - +0.030
   * - ``final``
     - -0.071
     - -0.051
   * - ``final_again``
     - +0.041
     - +0.030
   * - ``final_last``
     - +0.066
     - +0.030

Hold stays met in every mode: shift +0.047 ns (slow) and +0.030 ns (fast). The stage leaves
12 slew and 12 load misses in its own report, all on the output pads' pins into the 10 pF
board load, which the chip configuration lists as board loads.

Sign-off
--------

The chip was signed off whole with ``signoff run signoff/mahlab_chip.toml -j 8 --record``
(about 50 minutes, most of it DRC)::

    SIGNOFF OPEN mahlab_chip (not signed off): 29 passed; open: routing; not applicable:
    frozen, rebuilt, faults, record

The one open item is the locked top layer, on the pending list. The run wrote the chip's
figures to ``runs/signoff.csv``, and ``chip_signoff_eco.txt`` is the excerpt.

.. list-table::
   :header-rows: 1

   * - Item
     - ``chip_signoff_south``
     - This run
   * - Setup, func and bist, slow corner
     - -0.060 ns, 6 endpoints
     - +0.194 ns
   * - Hold, every mode and corner
     - +0.059 ns
     - +0.051 ns
   * - Slew, capacitance and fanout
     - 12 SRAM inputs, 5 SRAM outputs, one clock buffer with 16 loads
     - passed
   * - Clock slew, typical corner
     - 22 of 5,142 pins, worst 206 ps
     - passed
   * - routing, top_layer
     - 30 ports on TopMetal2
     - 30 ports on TopMetal2
   * - Power, full-load window, typical corner
     - 39.14 mW
     - 39.19 mW
   * - Static IR drop, fed at the supply pads
     - 0.569% (VSS), 0.514% (VDD)
     - 0.569% (VSS), 0.514% (VDD), limit 1.1%
   * - DRC with density, LVS
     - clean, 28 of 28
     - clean (863 rules), 28 of 28

The project's checks on the same chip: scan shift passes with 8,154 of 8,154 flops on a chain,
the four-state reset run passes, and the clock report gives 3.127 ns of latest insertion
(2.985 ns before, since the split clock nets gained a buffer level) and 99.5% of flops behind
gates. Flat timing meets setup (+0.333 ns) and hold (+0.021 ns) in every mode and still finds
the unconstrained D pin of ``u_core/u_sample_ready_sync/meta_q`` in shift. The power windows
give 5.6% idle and 64.6% partial (18.12 of 28.03 mW), slightly above the 64.0% before
because of the 278 cells that the ECO added.

Not run on this commit: ``make signoff`` from a clean checkout. It ran whole on the commit
before the ECO change and reproduced ``chip_signoff_south`` exactly.
