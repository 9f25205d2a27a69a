R01: lane size against SQRT_WIDTH
=================================

The requirements plan about 19,000 cells for the lane and let the square-root
width move between 12 and 16. We synthesized the lane at commit 232c87a with
``make cells synth-lane`` three times, each from a copy of the tree with only
``SQRT_WIDTH`` changed in the package. Synthesis is the project's ORFS set-up
on the restricted cell set, before the scan swap, and the counts are from
``flow/cells/cell_usage.py`` on ``build/synth/hcu_lane/1_synth.v``.

.. list-table::
   :header-rows: 1

   * - ``SQRT_WIDTH``
     - Cells
     - Synthesis buffers
     - Without buffers
     - Cell and SRAM area (um2)
   * - 12
     - 17,411
     - 957
     - 16,454
     - 958,417
   * - 14
     - 18,382
     - 1,218
     - 17,164
     - 974,289
   * - 16
     - 19,022
     - 1,260
     - 17,762
     - 987,226

Report lines (width 16)::

   Standard cells: 19022, of which buffers: 1260, without buffers: 17762
   Macros and blocks: 4
   PASS: no removed cell

Width 16 comes nearest 19,000 and still leaves the latency at 31 cycles, so
the package sets 16. The scan swap is one for one, so the count after it
differs only by the scan-enable and reset trees. The areas include the four
SRAMs (600,409 um2 together). Timing was not judged in these runs.
