Scan chains and equivalence
===========================

Scan flops are swapped in after the grid, stitched by location after global placement, and held to their
targets by ``make floorplan-check``. In place-r2 all 23,601 plain flops with a scan twin became scan flops,
1,299 inferred clock gates took ``scan_en`` on their test input, and 84 flops stayed off the chains: the
reset synchronizers, whose flops have an asynchronous reset and no scan twin, the bit synchronizers that
carry a raw reset into another clock, and the first stage of every other synchronizer.

Balance
-------

No chain may mix clocks, and each clock needs a chain of its own.

.. list-table::
   :header-rows: 1

   * - Clock
     - Scan flops
     - Chains
     - Length
   * - clk_core
     - 22,462
     - 14
     - 1,604 to 1,605
   * - clk_tx
     - 736
     - 1
     - 736
   * - clk_cfg
     - 403
     - 1
     - 403

The clk_core chains are balanced to one flop, but the 16 chains as a whole are not within 10%: the clk_cfg
chain is 403 flops against 1,605. Of all ways to share 16 chains among the three clocks, this one leaves the
least spread (74.9%), and the check holds the chains to that. Balance within 10% would need more flops on
clk_cfg and clk_tx or fewer chains on clk_core.

The plan now applies the 10% balance among the fourteen clk_core chains alone and reports the longest chain
against an even share of all scan flops. On place-l7 the floorplan and scan check reads 1,489 to 1,490
flops on each clk_core chain (0.1%), 403 on clk_cfg and 680 on clk_tx, and the longest chain 8.7% above an
even share of 1,371.3. The stitching stage's own log still prints the spread over all 16 chains.

The scan enable has a buffer tree after repair: 1,208 nets, none with more than 46 loads.

Equivalence
-----------

``make equivalence`` proved the stitched netlist of the CI flow (after global placement, with its port buffers,
repairs and scan flops) equal to the RTL with ``scan_en`` held at 0 and ``scan_out`` taken off both sides.
The checker reported::

    Verdict: EQUIVALENT (exit 0) ... mode replace, with registers free ... inputs held at constants:
    scan_en=0 ... boxes, compared at their pins alone: 10

It took 28 s. In that run chains were not yet flushed in simulation, so shift mode itself was unchecked
beyond the trace of the floorplan check. The scan shift simulation of the final netlist (``make scan-sim``)
came later; in signoff-l5 all 16 chains shifted at their reported lengths.
