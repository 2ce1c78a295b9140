Run 24: both partitions rebuilt with spare cells and minimum budgets
====================================================================

Run 24 builds both partitions from an empty build folder with the changes of
release 1.2 that touch their stages: the tree stage that repeats
(run 22), the spare cells (``flow/spares.py``), the first minimum port budgets
(run 21's figure at FF less 20 ps at every group, the SDCs of c2d8af7) with
``pad_hold``'s margin in ps, and global route taking the tree stage's hold
buffers off. It started as ``make -j4 signoff`` at c2d8af7 on this host's
shared cores and ran alongside other trials, so it is a development build and
not a release. The output minima 25 ps lower, the fixes of the review (R30 to
R46) and the merged flow code came after it and are not in it.

Host: AMD EPYC (family 25, model 1), 15 cores, 47 GiB, OpenROAD 26Q2 (binary
f18d86b9f81f21a9), Yosys 0.69+post, KLayout 0.30.8, signoff 1.6d
(``build/host.txt``).

What happened
-------------

- The first global route of the slice stopped on its own gate (FLW-0003):
  setup read 0 ps after the first repair and -41.6 ps at the end, on a meter
  path whose ``AND4x1`` drove 21 fF with a 277 ps slew. The hold buffers that
  global route now inserts once, about 3,600 of them, and their legalization
  had lengthened the net, and nothing repaired setup after them. Global route
  now repairs setup again after its hold repair (58ab534,
  ``flow/groute.tcl``), and both partitions ran on from there at 58ab534.
  Run again: setup +42.4 ps, hold +10.0 ps.
- The slice's detailed route was killed by the kernel for memory after 68
  minutes (13 GB, with 35 GB taken by other sessions), and ran again from its
  global route.
- The aggregate partition went through to sign-off.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - copp_slice
     - copp_agg
   * - Tree stage: setup / hold (ps), hold buffers
     - +71.0 / +8.4, 3,667 (7.78%)
     - +2.7 / +6.1, 1,269 (3.68%)
   * - Insertion at SS from the pin, spread (ps)
     - 239.1, 19.0
     - -
   * - Global route: setup / hold (ps)
     - +42.4 / +10.0
     - +1.1 / +9.9
   * - Hold buffers at global route
     - 3,690, 376.6 um2, 7.82%
     - 1,286, 131.2 um2, 3.72%
   * - Utilization at global route without / with spares
     - 54.43% / 54.77%
     - 51.96% / 52.36%
   * - Spare check (``checks/spares.py``)
     - 23 of 23 at global route, every kind within 19.0 to 20.7 um (24)
     - 23 of 23 on the routed ECO database, 17.5 to 18.3 um (21)
   * - Detailed route
     - 119 min on shared cores, 0 violations
     - 77 min, 0 violations
   * - Final database: setup / hold (ps)
     - +74.4 / +1.5 (before the ECO)
     - +36.0 / +3.7 (before the ECO)
   * - Spare check on the final database
     - 23 of 23, 54.43% / 54.77%
     - -
   * - ECO
     - stopped before it ended, to land
     - one round, no cell added, 3 min
   * - Sign-off
     - not run
     - **SIGNOFF PASS**, 28 checks: setup +36.0 ps, hold +3.7 ps,
       utilization 52.36%, IR 0.448%

The aggregate partition's sign-off is in
``runs/reports/24_copp_agg_signoff.txt``. Its mutant check left four survivors
listed there, with 86.7% caught against 85%. The row that ``--record`` wrote
to ``runs/signoff.csv`` was taken out again, since a development build is not
a release.

Not done
--------

The slice's ECO was stopped while it ran, so the slice has no ECO database,
GDS, views or sign-off from this run, and its ECO routing attempts (DRT-1231)
were not observed. The top was not built in this run, so flat timing, the port budgets against
their minima, the FF branch match and ``make checks`` have no figures from it.
