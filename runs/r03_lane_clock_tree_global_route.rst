R03: lane scan chains, clock tree and global route
==================================================

The lane at ``SQRT_WIDTH`` 16 was taken from its placed database through scan
stitching, clock-tree synthesis and global routing with the stages in
``flow/backend`` (``make stitch-lane cts-lane grt-lane``). Timing is reported
at the slow corner (setup) and at the slow and fast corners (hold), with 5%
OCV, propagated clocks and the functional constraints sourced again after the
tree.

Scan stitching by location gave four core chains of 934 flops and one link
chain of 701 flops. No chain crosses a clock domain, and none ends on a
synchronizer's first stage::

   chain 0   934 flops    17512 um between flops
   chain 4   701 flops    11926 um between flops  ends on u_fifo/u_write_reset.stage2

The tree uses only sg13g2_buf_8 and sg13g2_buf_16 with a fanout of at most 8,
because the library limits every net to a fanout of 8. That takes 1,658
buffers (39,151 um2) for 4,437 registers. Each SRAM clock pin is tapped from
the upper levels of the tree, so it leads its capture registers by about 1 ns
at the slow corner, against 6.5 ns of clock to DOUT::

   core_clk  3736 registers  slow late 3.288 to 4.039 ns (mean 3.612, spread 0.751)
   bank 2  after repair: lead 1.322 ns slow, 0.505 ns fast

The first global route overflowed in the east corridor. The corridor carries
far more nets past banks 1 and 2 than the plan's estimate of about 115, which
counted only the hit word, the coefficient pieces and control. The arithmetic
units' side bands and the walk bank's address and data also pass it::

   bank 1  corridor 97.3 um (202 tracks a layer)  nets past the bank: Metal2 149, Metal4 127
   bank 2  corridor 97.3 um (202 tracks a layer)  nets past the bank: Metal2 175, Metal4 134

With a layer adjustment of 0.3 on Metal2, 17 gcells beside banks 1 and 2
still overflowed after 50 iterations. Since Metal2 and Metal4 are the only
way past the banks, the upright layers now get the least derating (0.2 on
Metal2, 0.1 on Metal4 and Metal5, 0.3 on Metal3), and the overflow cleared in
11 iterations. The final global route has no overflow (Metal2 39%, Metal3
43%, Metal4 9%, Metal5 8% of the resources used).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow
     - Hold WNS slow
     - Hold WNS fast
     - Hold buffers
   * - Clock tree
     - +0.663 ns
     - +0.053 ns
     - +0.050 ns
     - 0.85% of cell area
   * - Global route, after repair
     - +0.776 ns
     - +0.048 ns
     - +0.008 ns
     - 1.52% of cell area

What stays open: the clock tree is large (7% of cell area) and its skew at
the slow corner is 0.75 ns, so a trunk built from the data flow should
replace the stock tree. Detailed routing followed (R04).
