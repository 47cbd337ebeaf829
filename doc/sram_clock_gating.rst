SRAM clock gating
=================

The seven SRAM macros take most of the block's power. The kit's SRAM views charge 1.345 pJ on every
rise and every fall of a macro's clock pin, whether or not the macro is selected, which comes to about
2.9 mW a macro at 1.0625 GHz. The floor, track and history macros are selected in a few cycles of each
288-cycle pixel and the spectrum macros in about 256. We gate each macro's clock in its wrapper, so
that a macro sees an edge only in the cycles that select it, and we gate the wrappers' read data
registers in the same way. Function at the wrapper's ports stays exactly as it is.

Wrapper
-------

Each wrapper (``ifg_sram_floor``, ``ifg_sram_track``, ``ifg_sram_history``, ``ifg_sram_spectrum``)
gains a ``scan_en`` input and two kinds of ``ifg_clock_gate``.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Test enable
     - Drives
   * - ``u_macro_gate`` (``u_low_gate`` and ``u_high_gate`` in a spectrum bank)
     - ``enable``, the cycle's request
     - ``scan_en``
     - the clock pin of one macro
   * - ``u_read_gate``
     - ``read_pending``
     - ``scan_en``
     - the read data register

- The gate's enable is the wrapper's ``enable`` input, the same net as the macro's ``ce_in``.
- The request of cycle N (``enable`` high during cycle N) is latched by the gate while ``clk`` is low,
  so the gate passes the edge that ends cycle N. That is the edge at which the macro samples ``ce_in``,
  ``we_in``, ``addr_in`` and ``wd_in`` on the free clock today. ``ce_in`` stays on ``enable``.
- The macro's output changes only after an edge that it sees. The read data register loads on the edge
  that ends the cycle after a read (``read_pending``), as today, so read data is still valid at the
  wrapper two cycles after the request and holds until the next read.
- A write is followed by no load of the read data register, as today. A read in the cycle after a write
  gets its own edge, because ``enable`` is high in that cycle too.
- In a cycle without a request the macro sees no edge. Its model then keeps its last output instead of
  going unknown, which no register reads.
- A spectrum bank has a gate for each of its two macros, so that each gate can stand beside its own
  clock pin. Both gates take the same enable.

Reset and test
--------------

- The gates have no reset. Each gate's latch follows its enable whenever ``clk`` is low, so the first
  request after a core reset (the track and history clearing sweep starts then) passes its edge like
  any other.
- In ``shift`` the test enable opens every gate, so the macros and the read data registers see every
  edge, as every other gated register does. The macros' requests are not held off in ``shift``, so
  their contents after a scan test are unknown, as before. In the capture cycle ``scan_en`` is low and
  each gate follows its enable.
- The read data registers are on the scan chains as before. The macros are not.

Clock tree
----------

``flow/cts.tcl`` takes each SRAM gate off the clock net before the tree is built, places it beside its
macro's clock pin in place of the buffer that stood there, sizes it to ``ICGx5`` in SLVT, and hangs it
on the SRAM root. In the TT Liberty ``ICGx4`` reaches the 60 ps clock pin slew limit at about 30 fF,
which the macro's 25 fF pin and a short wire already make, so the gate is one size up. The tree must
leave exactly one gate on each macro's clock pin, and ``flow/cts.tcl`` stops if a gate drives more. The balancing loop then brings each macro's clock pin to 20 ps ahead of the registers' mean
arrival at SS, as it did with the buffer, because the fakeram inputs need 50 ps of hold and the read
path is the longer one. The read gates are ordinary gates of the register tree.

The targets are unchanged: insertion at most 350 ps, skew under 80 ps over the registers and again with
the seven SRAM clock pins, clock pin slew at most 60 ps at TT.

Timing
------

- Request to macro: ``ce_in``, ``we_in``, the address and the write data keep their paths, and the
  macro's clock pin keeps its arrival, so their setup and hold do not change.
- Request to gate: the enable is checked at the gate's ``CLK`` pin, which the edge reaches one gate
  delay before the macro's clock pin. The request path therefore loses that delay and the gate's setup,
  less the macro's own setup of 55 ps after the derate. From the Liberty tables at 30 fF this is about
  43 ps at SS in SLVT (62 ps in LVT) and 11 ps at FF. The enables are ORs of unit requests
  (``stream_read | update_access`` in the noise floor, for example), which leaves about 740 ps at SS
  for a register, the OR and the wire.
- Hold at the gate: the enable is launched by a register clocked about 20 ps plus one gate delay after
  the gate's ``CLK``. From the FF tables the hold slack is about 55 ps.
- Hold at the macro: the 20 ps lead at SS is about 12 ps at FF, where hold is checked, as it was with
  the buffer. The gate changes the FF lead by 1 or 2 ps.
- Read path: macro clock to output, wire, read data register, unchanged.
- ``read_pending`` to ``u_read_gate``: one register beside the macro, a short path.

Expected saving
---------------

At the workload's shares of selected cycles, the floor, track and history macros save nearly their
whole clock-pin power and the spectrum macros about a fifth of theirs, since the workload keeps the
banks busy in 79% of cycles. Each gate costs about 3 uW by its Liberty tables. The saving counts only
if the gated clock nets carry the workload's own activity, so the power run's toggle rate at each
macro clock pin must be twice the macro's request rate. A real compiled SRAM gates its own clock on
its enable, and the saving is then mostly that of the view. Static IR drop keeps the fixed macro
powers of the specification and does not take the gated estimate. The measured breakdown and the
expected saving of each change are in the power recovery record in ``runs/``. Every SRAM figure rests
on the kit's typical-only SRAM views and is an estimate.

Checks
------

- The bench, coverage, mutants and equivalence run on the changed RTL as before. A gate whose enable
  is stuck at 1 gives the old design, which no port shows, so such a mutant survives. The testbench
  is fixed for this release and cannot watch the macro clock pins, so such survivors are listed.
- Sign-off's clock checks judge the gates' enables, and its gate-level runs clock the macro models
  through the gates.
- After the tree, the arrival of each macro's clock pin against its input and output registers is read
  at SS and FF, with the gates' enable slack.
