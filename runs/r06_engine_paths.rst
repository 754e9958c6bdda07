=====================================
r06: the engine's long paths
=====================================

r03 missed the clock by 142 ps at placement, on paths that start at control registers of the update sequencer
and fan out to every lane or every weight entry before the datapath. This change rewrote those stages in the
RTL, bit-exact with the model, and placed the result with the flow of this commit
(``make place FLOW_BUILD=build/flow_timing``, 4 threads).

Changes
-------

- Each lane keeps a one-hot copy of m, loaded once a burst, so the lambda steps take fixed shifts that m only
  gates, and their saturation is a sign compare.
- The phase C multiplier select is loaded with operand B, a cycle ahead of the product.
- The row normalizer registers the old row exponent and the clamp shifts a cycle ahead, and finds the leading
  bit with a tree.
- The gain unit reads the weight a cycle ahead, takes the weight increment over two cycles (product, then shift)
  and writes a cycle later, which stays off the update's critical loop. The Newton sum uses one carry-save adder.
- The lane and gain multipliers are a module of their own (``multiply``). Synthesis maps a kept module against
  its own deepest path, so the shorter stages are no longer relaxed to the multipliers' depth.

The update still takes 88 cycles, and all twelve bench runs pass bit for bit (burst_cycles 12,998).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Placed, func, SS
     - r03 (before)
     - r06 (after)
   * - WNS ps
     - -142.2
     - -45.1
   * - TNS ns
     - -169.5
     - -0.5
   * - failing endpoints
     - 2,138
     - 22
   * - worst engine endpoint ps
     - -142.2
     - +37.1
   * - synthesized cells
     - 115,932
     - 115,053
   * - placed instances
     - 122,496
     - 114,509

The 22 failing endpoints are all in the filter: the demapper multiplier (``yf`` to ``partial``) and the sample
products. Their worst start also drives the scan input of a lane flop 78 um away, placed there by the scan
stitching. The worst engine endpoints are lambda3 to the row exponents (+37.1 ps) and the phase C multiplier
select (+49.1 ps).

The placed design is within 5% of the period (-59 ps), which is the aim before the clock tree. The clock tree
costs the enable paths of gates near the root (r05), so the filter's stages and the gate placement are next.

Not checked
-----------

The clock tree, routing and hold were not run on this RTL in this record.
