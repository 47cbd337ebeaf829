Release 2.0, the 1.25 GHz grade
===============================

Release 2.0 closes the block at 1.25 GHz (``clk`` 800 ps, ``clk_axil`` 1.6 ns) on release 1.2's outline
and pins, and the same layout is judged at 1.0625 GHz as well. The func SDC takes its period from a
grade's file (``flow/grade_1250mhz.sdc``, ``flow/grade_1062mhz.sdc``), the flow builds at 1.25 GHz, and
``signoff/ifg_1250mhz.toml`` and ``signoff/ifg.toml`` judge one database. The port budgets stay in ps.

Release 1.2 at 800 ps (run B1)
------------------------------

We timed release 1.2's final layout, the ``8_hold`` database of run S11, with the 1.25 GHz grade's SDC
by ``signoff run signoff/ifg_1250mhz.toml --only timing`` at commit df331b3, so with sign-off's own
extraction and sessions. Sign-off ended in::

    FAIL  slack        35 of 36 items passed, 167 s
            fail setup/func/SS: -0.022697 ns (at least 0), u_noise_floor/stage3_sum[6]$_DFFE_PP_/QN to u_noise_floor/candidate_step[9]$_DFFE_PP_/D; 16 of 19107 endpoints miss, by 0.1646 ns in all

Every other timing group (electrical, parasitics, corners, exceptions, clocks, constrained, sdc)
passed. The figures by mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode, check
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``func`` setup, WNS
     - -22.7
     - +105.6
     - +166.8
   * - ``func`` setup, TNS and failing endpoints
     - -164.6, 16
     - 0, 0
     - 0, 0
   * - ``shift`` setup, WNS
     - +2,169.7
     - +2,241.9
     - +2,276.9
   * - ``func`` hold, WNS
     - +26.0
     - +15.0
     - +6.0
   * - ``shift`` hold, WNS
     - +25.1
     - +12.0
     - +6.0

Only setup at SS misses. ``flow/timing_classes.tcl`` reads the settings of sign-off's session for a
mode and corner (``flow/signoff_session.tcl``) and sorts the worst path to each endpoint by class: a
port, an SRAM or a clock gate where the path has one, and else the unit of the capturing register.
Setup at SS in ``func``, worst per class:

.. list-table::
   :header-rows: 1

   * - Class
     - WNS (ps)
     - TNS (ps)
     - Failing
     - Within 50 ps
     - Skew on the worst path (ps)
   * - registers of ``u_noise_floor``
     - -22.7
     - -105.9
     - 8
     - 46
     - 37.6
   * - ``s_axis_`` inputs
     - -10.6
     - -58.7
     - 8
     - 17
     - 42.1 (reference pin to capture)
   * - registers of ``u_rank_network``
     - +6.0
     - 0
     - 0
     - 76
     - 44.2
   * - registers of ``u_chirp_detector``
     - +8.5
     - 0
     - 0
     - 13
     - 39.8
   * - clock gate enables
     - +37.1
     - 0
     - 0
     - 2
     - 104.6
   * - registers of ``u_peak_mask``
     - +40.7
     - 0
     - 0
     - 1
     - 49.2
   * - registers of ``u_track_update``
     - +50.1
     - 0
     - 0
     - 0
     - 35.4
   * - SRAM inputs
     - +69.1
     - 0
     - 0
     - 0
     - 78.5
   * - ``s_axis_tready``
     - +84.6
     - 0
     - 0
     - 0
     -
   * - ``det_ready``
     - +87.5
     - 0
     - 0
     - 0
     -
   * - ``det_`` outputs
     - +187.7
     - 0
     - 0
     - 0
     -
   * - ``s_axil_`` inputs and outputs
     - +220.2, +314.2
     - 0
     - 0
     - 0
     -

The other units' registers have at least +70 ps. Skew here is the launching clock pin's latency less
the capturing one's, before pessimism removal. On the worst path the launch is at 257.3 ps and the
capture at 220.1 ps, so 37.2 ps of skew, of which 27.6 ps comes back as pessimism removal, costs 9.6 ps of
the 22.7 ps miss. Over the eight failing ``u_noise_floor`` paths the skew is 43.3 ps on average. An
``s_axis_`` input counts from the reference pin (260.4 ps at SS), and its capturing register at the west
edge is clocked at 218.3 ps, so the tree takes 42.1 ps from each input path.

The two failing classes:

- ``u_noise_floor``: ``stage3_sum`` ends the sub-band sum, and in the same cycle the mean less the floor
  is shifted right by the pixel's ``FLOOR_SHIFT`` into ``candidate_step``. The path is 770 ps of logic,
  clock-to-output included (118 ps), through 17 cells of the subtractor and the shifter.
- ``s_axis_`` inputs: after the 376 ps budget, the path passes a hold buffer (22.5 ps) and the input
  buffer (34.7 ps) and then five levels of the ``tuser`` check in ``u_stream_in`` (XNOR, OR3, NOR3,
  AO32, OA21, 289.7 ps) before it reaches the beat count ``count[7]``. The port is compared before it is
  registered.

Release 1.2's RTL at 800 ps (run A1)
------------------------------------

At commit df331b3, with release 1.2's RTL, the flow synthesized and repaired at 800 ps. At the tree
stage (``5_1_cts``), timed by ``flow/timing_classes.tcl`` at SS with the tree as built and wires from
placement, setup was +6.5 ps. The worst classes were the ``s_axis_`` inputs (+6.5 ps, 18 endpoints within
50 ps), ``u_noise_floor`` (+20.7 ps, now from ``candidate_floor`` to ``staging_floor``) and
``u_track_update`` (+37.1 ps). Every other class had more than 50 ps. The flow alone therefore meets
800 ps at the tree stage with release 1.2's RTL, with too little margin for routing.
