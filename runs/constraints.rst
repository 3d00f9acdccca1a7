Constraints against the early sign-off
======================================

The first early sign-off on the stitched layout failed one check::

    FAIL  sdc  20 of 22 items passed
      fail derate/func: fakeram_256x64 -early -cell_check, fakeregfile_64x64 -early -cell_check:
        the derate helps, by 10%

An early derate of 0.90 on the SRAMs' timing checks shrinks their hold checks. The SRAMs now take 10% on
their arcs both ways and on their setup checks only. The next early run on the placed DEF passed every check
that an early run makes::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          22 of 22 items passed
    SIGNOFF PARTIAL ofe_top (not signed off): 5 passed

Raw resets
----------

``check_setup`` lists the data pins of the three bit synchronizers that take a raw reset into another clock
(``u_clk_rst.u_cfg_rst_core_sync``, ``u_core_rst_tx_sync``, ``u_tx_rst_core_sync``) as unconstrained endpoints,
because their start has no clock. Each is timed by the reset's ``set_max_delay`` (slack 872 ps in the stitched
layout), and sign-off's own check of the constraints passes them. The flow's check therefore counts an
endpoint as constrained when a timed path reaches it.

The generated clock
-------------------

clk_cfg comes from the divider's clock gate, which passes every other clk_core pulse, so it is defined with
``-edges {1 2 5}``: period 1,882.35 ps, high for 470.59 ps. It stands on the Y pin of
``u_clk_rst.u_cfg_mux.u_out`` and is timed with clk_core without exceptions.
