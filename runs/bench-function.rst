Bench, coverage and mutants
===========================

``signoff run signoff/toe_slice.toml --only design,bench,coverage,mutants -j 4`` on the RTL with one walk engine and the bench of commit ccc78a4 (eleven runs).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design
     - 14 of 14 items
   * - bench
     - 14 of 14 items, about 4 s of simulation for about 258,000 cycles
   * - coverage
     - 99.43% of lines, 98.03% of branches (bar 90%)
   * - mutants
     - 28 of 30 caught (bar 26), 20 of 20 in control logic (bar 14)
   * - figures
     - ``bench_port_beats_per_kcycle`` 999, ``bench_retire_per_kcycle`` 481, ``bench_read_latency_max_cycles`` 6

An earlier run of the same checks, with two walk engines and ten runs, left four survivors. The control ports' ready forced high after reset survived because the interface gave no lower bound for initialisation. The interface now states 256 to 300 cycles and the bench checks the lower bound. A counter bit 12 stuck at 0 survived because no run counted past 4095. The register run now drives all four counters past 4096.

Two survivors remain and are listed, not removed. A bank enable held high while the bank is idle changes only power and no port. The acknowledgment queue's check that an engine holds the entry's connection, stuck at 0, cannot be observed with one engine, because an entry can only start while the single engine is idle and holds no lock. It would be observable with two engines, and ``make -f Makefile.bench bench-engines`` runs the bench with one and four engines, but the mutant check uses the default build only. The wrap of the counters at 2^16 is not driven, because it costs about 200,000 cycles.
