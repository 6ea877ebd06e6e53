r5: congestion at a global-route estimate
=========================================

The detailed placement of commit 685f28b (build/flow, the flow's own settings
with the platform's MATCH_CELL_FOOTPRINT of 1 and the removal of repair-buffer
chains) met setup comfortably with placement parasitics, and was then routed
globally only to measure congestion (``make place-congestion``, 36 min):

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          3939454        952146           24.17%            30 / 17 / 15268
   [INFO FLW-0953] 4 bank channels, 169 of 12125 overflowing gcells inside them.

.. list-table::
   :header-rows: 1

   * - Parasitics
     - WNS core_clk (ns)
     - WNS pcie_clk (ns)
   * - placement
     - -0.051
     - -0.019
   * - global-route estimate
     - -8.64
     - -2.66

The goal of no overflow hotspot in the bank channels is not met. Most of the
overflow is routing straight across the bank columns, where the SRAMs leave
Metal2 to Metal4 no capacity: the write data from the ingress logic in the
northwest to the bank write buffers, the MBIST address nets joining stacked
macros, and the mouths of the channels at the spine. The timing with global
route parasitics follows from the detours. Keeping the write-data and MBIST
distribution in the spine and the channels, with fences or blockages, is the
next step and has not been tried.
