bench-1: the twelve bench runs and the throughput figure
========================================================

``signoff run signoff/ndec.toml --only design,bench`` at 68ec478: all twelve runs pass, and the workload run gives ``bench_ldpc_r12_cycles=1348``.

The first version of the workload run sent every packet back to back and measured each rate-1/2 codeword from the acceptance of its last beat. It failed at 2,066 cycles:

::

   NOTE rate-1/2 codeword 3 channel 36: 2066 cycles from its last beat, 1187 from the later of that and the previous LDPC message
   FIGURE ldpc_r12_cycles 2066

Each codeword after the first waited in its DEINT slot while the previous one decoded, so the count included about 880 cycles of queueing, which the plan's figure (from the first DEINT read) excludes. The decoder itself took about 1,180 cycles a codeword, close to the model's 1,182. The run now offers each LEO codeword only when the previous codeword's message has left, with Galileo pages still flowing, so the count stays an upper bound of the defined figure.

.. list-table::
   :header-rows: 1

   * - Codeword
     - Back to back (cycles)
     - Paced (cycles)
   * - 0
     - 1,266
     - 1,266
   * - 1
     - 2,012
     - 1,266
   * - 2
     - 2,056
     - 1,266
   * - 3
     - 2,066
     - 1,348
   * - 4
     - 2,014
     - 1,266
   * - 5
     - 2,056
     - 1,267

Codeword 3's extra 82 cycles are spent behind a Galileo page that holds the DEINT read port. Coverage, mutants and gate simulation were not part of this run.
