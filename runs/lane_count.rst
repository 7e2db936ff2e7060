Lane count from the first synthesis
===================================

``CORR_LANES`` is the sizing parameter of the correlator, allowed from 4 to 8.
We set it from the cell count of the first synthesis of the whole RTL, to come
nearest the planned 50,000 cells.

The count comes from scripts/count_cells.sh, a generic Yosys synthesis of every RTL file (commit
``3ad820a`` plus the strong case), flattened, with enabled and reset flops
legalized to plain ``DFFHQNx1`` plus logic, and combinational logic mapped by
ABC to the RVT SS libraries (SIMPLE, AO, OA, INVBUF). The memory macros are
black boxes. This is not the flow's synthesis, which adds its own buffering,
so the figures are estimates of the flow's count.

.. list-table::
   :header-rows: 1

   * - ``CORR_LANES``
     - Cells
     - Occasion cycles (bench ``workload``)
   * - 4
     - 58,722
     - 340,770
   * - 6
     - 67,175
     - 237,910
   * - 8
     - about 75,600 (extrapolated, 4,230 cells a lane)
     - not run

A lane with its share of sequencing costs about 4,230 cells. The rest of the
block is about 41,800 cells, of which the engine side is about 15,700, well
over the plan's 14,000 for the switched domain, mainly from its six 16 x 12
multipliers. Four lanes come nearest 50,000, and the workload occasion still
takes 340,770 cycles of the 491,520 in a slot, so ``CORR_LANES`` is 4.
