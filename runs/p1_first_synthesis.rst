P1: first synthesis of the full RTL
===================================

The whole RTL (every unit at full size, ``NUM_ACS = 32``) was synthesized by ``make synth``
with the settings in ``flow/config.mk``: hierarchical synthesis, Yosys's prefix adders in
place of the platform's ripple map, and ABC's delay script. The figures are from
``reports/.../synth_stat.txt``.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - detector
     - 18,671
   * - viterbi (ACS array 13,152)
     - about 14,000
   * - demapper
     - 10,705
   * - regenerator
     - 7,380
   * - reestimator
     - 4,435
   * - scheduler
     - 3,316
   * - slot_ring
     - 2,125
   * - register_file
     - 1,304
   * - result_output
     - 751
   * - capture
     - 193
   * - whole block, with 8 macros
     - 63,580

The cell area is 0.425 mm2 of standard cells, as the plan estimated (0.42 mm2), but the
count is 1.7 times the 38,000 of the plan, because the delay-oriented mapping uses many
small cells (2,633 xor2_1 alone). The detector is the largest unit: 17 complex correlators of
20 bits each, updated every sample, and the squarers of its search. Nothing was padded or
cut. The count stays under the size check's ceiling (1.5 times the 76,000 of the limits).

The floorplan script sized the core from this area:

.. code-block:: text

   Limonite floorplan: core 3055.78 x 1912.16 um (5.843 mm2) at 46% utilization
