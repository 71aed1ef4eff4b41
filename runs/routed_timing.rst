Routed design, sign-off timing
==============================

The routed database of commit acd68c3 (clock trees, repair, global and
detailed route with no router violation and no antenna fault) was judged by
the sign-off command's slack, clocks and electrical checks, with parasitics
that it extracted itself, in both modes and at the SS, TT and FF corners.
The database had no fill and no GDS yet, so the other checks were not run.

::

    FAIL  electrical   12 of 13 items passed, 180 s
            fail port_buffers: 5 ports meet logic with no buffer or pad between:
            link_rx_credit, link_tx_valid, rst_core_n, rst_link_n, step_strobe
    PASS  slack        36 of 36 items passed, 180 s
            note: paths that touch fakeram_256x128, fakeram_256x64,
            fakeregfile_128x64 and 1 more are estimates: the timing views are
            typical only
    PASS  clocks       16 of 16 items passed, 430 s

.. csv-table::
   :header: Mode, Corner, Setup slack (ps), Hold slack (ps)

   func, SS, 30.9, 21.4
   func, TT, 344.0, 12.7
   func, FF, 392.5, 6.4
   shift, SS, "5,357.0", 21.4
   shift, FF, "5,530.5", 6.4

Clock skew 22.9 ps, clock latency 239 ps (typical), clock-pin slew 26.2 ps,
port skew 11.0 ps. Paths through the SRAMs rest on their typical-only timing
views, so those slacks are estimates.

The electrical failure has a plain cause. link_tx_valid and link_rx_credit
now leave the tile through the AND gate that holds them low in test mode, and
the two resets and step_strobe enter logic straight from their pins. Each
needs a buffer between the pin and the logic, which the flow's port
buffering does not yet put on these five ports. It stays open in
signoff/pending until the flow buffers them.
