Releases of the spectral interference gate
==========================================

Release 1.0.1
-------------

Release 1.0.1 is the layout of run S5, built by ``make signoff`` from a clean checkout of commit
3d73d62, which gave ``SIGNOFF PASS ifg: 28 passed`` with every check of our own passing. ``make views``
wrote the views in the same checkout, the hand-off SDCs included. The RTL, the outline and the pins are
those of release 1.0.

For an integrator, every view differs from 1.0, because the clock tree was rebuilt and the layout routed
again:

- The clock tree is new. ``clk`` skew at SS is 38.9 ps over the registers and 43.5 ps with the SRAMs,
  against 81.3 ps for release 1.0 by the same measure, and insertion is 245.6 ps against 270.1.
- The Liberty views now carry every AXI4-Lite arc related to ``clk``, setup and hold with the block's
  derates, and clock-to-output equal to flat timing. Their tables hold the figures of an ideal ``clk``
  edge (integration notes, "Timing models").
- The GDS, LEF, netlist, SPEF, scan chain file and hand-off SDCs are those of the new layout. The pin
  positions and the abstract's outline are unchanged.

.. list-table::
   :header-rows: 1

   * - View check
     - Result
   * - Liberty at SS, TT and FF against flat timing
     - pass, worst 0.06 ps (SS)
   * - abstract LEF against the DEF and the pin order
     - pass
   * - netlist against the layout and the chain file
     - pass
   * - hand-off SDC against sign-off's worst slacks, SS and FF, each mode
     - pass, 8 of 8 within 1 ps
   * - self-tests of the view checks and of the hand-off SDC check
     - 16 of 16 cases caught; the damaged SDC fails 2 of 8

Known weaknesses for an integrator are setup +9.6 ps at SS (``func``) and hold +1.4 ps at FF in
``shift``, on the AXI4-Lite inputs, both thinner than in release 1.0, the ideal ``clk`` edge of the
timing models (5.0 ps at SS), paths through the SRAMs that rest on typical-only views, and a DRC deck
run on 75 of the die's 374 windows. The design review lists them all.

The release run, ``signoff run signoff/ifg.toml --release -j 4`` in the clean checkout at commit c6d0793
on the layout of run S5, compared the committed ``runs/signoff.csv`` and ended in ``SIGNOFF PASS ifg: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``. ``make check-views`` at that commit
passed at SS, TT and FF. The CI script passed from a fresh clone of commit c6d0793 with an empty ``HOME``
(``8 passed, 0 failed``).

Release 1.0
-----------

Release 1.0 is the layout of run S4, built by ``make signoff`` from a clean checkout of commit 77edbdc
(*Closure at the frozen outline* in ``runs/``). Sign-off gave ``SIGNOFF PASS ifg: 28 passed``, with
setup +32.2 ps at SS and hold +6.1 ps at FF in both modes, and every check of our own passed, seven of
seven self-test cases included. ``signoff/pending`` is empty.

The views are those of the integration notes, written from the final database ``8_hold`` by ``make
views`` in the same checkout. The hand-off SDCs of that folder were written by ``flow/handoff_sdc.tcl``
at the commit that adds this note, with the arguments that ``make views`` now passes (*Hand-off views*
in ``runs/``).

.. list-table::
   :header-rows: 1

   * - View check
     - Result
   * - hand-off SDC against sign-off's worst slacks, SS and FF, each mode
     - pass, 8 of 8 within 1 ps
   * - abstract LEF against the DEF and the pin order
     - pass
   * - netlist against the layout and the chain file
     - pass
   * - Liberty at SS and FF against flat timing
     - fail: no ``clk_axil`` arcs, setup and hold without the SDC's derates, clock-to-output 6 to 14 ps
       above flat timing

Known weaknesses are listed in the design review. The main ones for an integrator are the Liberty views
above, 6.1 ps of hold at FF, 77.5 ps of ``clk`` skew at SS against the 80 ps target, paths through the
SRAMs that rest on typical-only views, and a DRC deck run on 75 of the die's 374 windows.

The release run, ``signoff run signoff/ifg.toml --release -j 8`` in the clean checkout at commit
edc748d on the layout of run S4, compared the committed ``runs/signoff.csv`` and ended in
``SIGNOFF PASS ifg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``. The CI script
passed from a fresh clone of commit edc748d with an empty ``HOME`` (``8 passed, 0 failed``).
