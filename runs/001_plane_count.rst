Run 1: plane count at first synthesis
=====================================

The partition was synthesized at the slow corner with the project's constraints
for each allowed plane count, with the RTL of the first complete version and
nothing else changed (``make synth-dmu_stripe`` with ``PLANES`` set in a copy of
``rtl/dmu_pkg.sv``).

.. list-table::
   :header-rows: 1

   * - P
     - Cells
     - Registers
     - Area (um2, with 3 SRAMs)
     - Estimated slack (ns)
   * - 4
     - 21,046
     - 4,012
     - 509,557
     - -0.93
   * - 5
     - 22,067
     - 4,268
     - 529,811
     - -0.75
   * - 6
     - 22,833
     - 4,514
     - 547,593
     - -1.21

Every count lies above the estimate of about 17,000 cells. The plane count
moves it less than planned, because only the node cache (2 x 4 x P x 30 bits)
and the plane multiplexers grow with P, while the multipliers of the blend and
cross-talk stages, about 7,800 cells, do not. P = 4 comes nearest to 17,000 and
was chosen. The synthesis slack figures are the tool's own estimate before
placement; placement at P = 5 showed +1.18 ns (run 2).
