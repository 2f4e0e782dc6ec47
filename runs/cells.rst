Cell count at the first synthesis
=================================

The first synthesis of the Levee-RNK RTL at ``DOCS`` = 16, against
``constraints/func.sdc`` at the slow corner, gave 37,374 cells. The locked limits plan
80,000 cells, and synthesis may hold 1.5 times that, so the bar is 120,000. The count is
under a third of it, so ``DOCS`` stays at 16, the top of its range.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
   * - Flip-flops (39 with asynchronous reset)
     - 4,658
     - 1,362
   * - Clock gates (``ICGx1``, instantiated)
     - 47
     - 12
   * - Buffers and inverters
     - 10,490
     - 480
   * - Other logic
     - 22,153
     - 2,782
   * - Ties
     - 2
     - 0.1
   * - Macros (8 ``fakeram_256x128``, 16 ``fakeregfile_128x64``)
     - 24
     - 15,411
   * - Total
     - 37,374
     - 20,047

Areas are the Liberty areas. By threshold the standard cells are 34,084 RVT, 3,266 LVT and
no SLVT.

The RTL has changed since. Its latest synthesis gives 36,270 cells with 4,932 registers
(33,310 RVT, 2,936 LVT, no SLVT), still far under the bar.

The placed design of that netlist holds 46,788 cells, of which 6,299 are taps and end caps,
3,978 are repair buffers and inverters, and 4,735 are the scan flops that replace plain
ones. At placement 28% of the standard cells are LVT and none is SLVT, against the limit of
25% SLVT. Clock tree, hold buffers and scan stitching will add to this, and the count will
be reported again after clock tree synthesis.
