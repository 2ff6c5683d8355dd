r01 trial synthesis
===================

The whole block was synthesized at 8 and at 4 queue entries per die with
``scripts/trial_synthesis.sh`` (Yosys with ``read_slang``, ``synth -flatten``,
ABC mapping to the slow-corner RVT libraries, memories as black boxes). The
plan estimates about 50,000 instances.

.. list-table::
   :header-rows: 1

   * - ``ENTRIES_PER_DIE``
     - cells
     - flip-flops
   * - 8
     - 91,444
     - 16,454
   * - 4
     - 64,645
     - 11,916

Eight entries put eight channel schedulers of about 11,000 generic cells each
into the block, so 4 entries comes nearest the estimate and is chosen. This
gives 256 outstanding misses and leaves throughput unchanged. The remaining
excess over 50,000 sits in the staging unit (arrival and sent bitmaps,
per-pair read registers and the fill skid buffer, about 5,500 flip-flops)
and in the eight schedulers' per-die candidate logic.

The count with the flow's own synthesis settings (no ABC, empty adder map)
is higher and is given in the placement record.
