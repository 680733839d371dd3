Chip ECO: global routes read back in every session
===================================================

In releases 1.1 and 1.2 the ECO's last session (``final_last``) stopped its setup repair at
its first pass, and the flow caught that one error:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_core/u_solver/_2735_/Y'
   and net 'u_core/u_solver/_0622_' at grid (1414800, 1450800): found route to 1 pins, expected 2

Both ECO chains here ran the 17 sessions of ``make chip-eco`` with 4 threads on the routed
database of commit ``838cf8c``, which is the same file, byte for byte, as the routed
database of release 1.2. The unchanged flow gave release 1.2's ECO summary to the last digit
and stopped at the same net.

Cause
-----

With the repair's debug output on (``RSZ repair_net`` at level 2), the failing call listed
the net's three pins and not one route segment. ``global_route -start_incremental`` sets up
the router but does not read the guides that the database keeps, and nothing else in the
session asked for them. The router therefore held routes only for the nets that the
session had routed again. ``repair_timing`` switches to the detailed routes' parasitics on a
routed design and builds its buffer trees from the global routes, so every other net had an
empty route. Where no load shared its driver's routing cell the tree came back empty and the
move was passed over. At ``_0622_`` the load ``place11647/A`` lies in the driver's cell, so
the tree held one load of two and the repair stopped. The saved guides of ``_0622_`` were
complete: read back with ``grt::have_routes`` they reach all three pins, and the same session
then ran its setup repair to the end.

Reading the routes back exposed a second fault. We compared, for each net of each session's
output, the grid position of every pin with the segments of its saved route, as the repair
reads them. The routed database has no net with a pin off its route. After the ECO sessions
there were 2, 3, 4, 5, 5 and 7 such nets (``func`` to ``final_last``). A resized cell keeps
its old master's access points, and the global router places the cell's pins by them. For
example ``u_packer/_30_`` went from ``nor4_1`` to ``nor4_2`` and moved 7.7 um on
legalization, and the routes saved for its C and D nets end one routing cell short of the
new pins. The hold repair also legalizes the whole block and moved seven tie cells in the
shift session, and one of those nets kept a route to the old row.

Fix
---

* Each ECO session reads the saved global routes back after the incremental start, and
  stops if the database holds none.
* Before the incremental global route ends, the access points of every cell that the
  session resized or moved are cleared, and each such cell is swapped onto its own master
  so that its nets are routed again. The global router then takes the pins' shapes, and the
  detailed router finds new points. The sizing step does the same for the cells it sizes.
* The catch of RSZ-0074 is removed, so such a stop fails the stage, and
  ``setup_repair_stopped`` is no longer reported.

Results
-------

.. list-table:: ECO summary (``reports/eco.rpt``), after the last session, extracted, C x1.12 / x0.88
   :header-rows: 1

   * - Figure
     - Before the fix
     - After the fix
   * - func setup, slow (ns)
     - +0.191
     - +0.198
   * - func hold, slow / fast (ns)
     - +0.086 / +0.060
     - +0.087 / +0.049
   * - shift hold, slow / fast (ns)
     - +0.086 / +0.057
     - +0.087 / +0.049
   * - bist setup, slow (ns)
     - +0.191
     - +0.198
   * - func setup after the shift session (ns)
     - -0.253
     - +0.024
   * - Last session's setup repair
     - stopped at pass 0 on RSZ-0074 (+0.107 on its estimates)
     - ran to its end: 13 cells sized up, 5 pin swaps, +0.140 on its estimates
   * - Nets with a pin off the saved route, after the last session
     - 7
     - 0
   * - Cells after the ECO
     - 36,121
     - 36,127
   * - Router and antenna violations
     - 0
     - 0
   * - Stage run time, summed over the sessions
     - 4,021 s
     - 3,169 s

Every session's figures before the ECO are unchanged. No session stopped, and each repair
session's setup repair ended with its own summary line. The checked nets were 0 off their
routes after each of the six repair sessions.

The hold figure at the fast corner fell by 8 to 11 ps. It falls in the shift session, after
which func reads +0.045 ns against +0.060 ns before. The shift session starts from wires
that differ from the earlier run's, since every session routes the nets of its resized cells
along new guides. The later func sessions' hold repair reads the worst endpoint
(``u_regfile/cfg_doppler[144]``, a scan data pin) at +0.060 ns on its estimates and leaves it
alone, so the 0.06 ns hold margin is not reached on the extraction. The slack is still
positive with the 50 ps hold uncertainty in the constraints.

``make chip-finish`` then ran the sizing step (6 cells sized, 34 antenna diodes within 5% of
the limit, no router or antenna violation) and the finish stage. Its final timing
(``reports/final_timing.rpt``, func, which sets the worst figures of every mode):

.. list-table:: Final layout, finish stage's extraction, worst slack (ns)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - After the fix
   * - Setup, slow, kit's Liberty
     - +0.1975
     - +0.1966
   * - Setup, slow, sign-off's Liberty
     - +0.3167
     - +0.3254
   * - Hold, fast, kit's Liberty (func / shift)
     - +0.0602 / +0.0567
     - +0.0500 / +0.0500
   * - Hold, fast, sign-off's Liberty
     - +0.0707
     - +0.0707

With sign-off's cell Liberty, which gave sign-off's figures to 0.1 ps in release 1.2, hold
stays at +0.0707 ns and setup gains 8.7 ps.

Not run here: sign-off and the stages after the finish stage. Rebuffering in the two sizing
sessions (``ECO_SETUP_BUFFERING=0``) was left off and not tried again.
