Run 22: the slice's tree stage repeats exactly
==============================================

Three builds of release 1.1 from the same declared inputs logged three counts
of mirrored cells at the end of the slice's tree stage (11,254 in run 19,
11,252 in run 21 and 11,253 in a later rebuild), and their slices differ from
that stage on. This run finds the step and fixes it. Nothing else of the
design changed.

Host: AMD EPYC (family 25, model 1), 15 cores, 47 GiB, OpenROAD 26Q2 (binary
f18d86b9f81f21a9), Yosys 0.69+post, KLayout 0.30.8, signoff 1.6d
(``flow/host_info.sh``).

Cause
-----

The slice was built through its scan stitching at 2525e45. From that one
``4_3_stitch.odb`` the tree stage ran twice side by side, at its pinned 8
threads, with a ``write_db`` after each of its 14 steps. The databases are
byte-identical after all 13 steps up to and including the final
``detailed_placement``, and differ after ``optimize_mirroring``, which mirrored
11,253 cells in one session and 11,252 in the other
(``runs/reports/22_tree_repeat.txt``).

``optimize_mirroring`` alone, on that identical checkpoint, in fresh sessions:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Session
     - Runs
     - Mirrored
   * - ``read_db`` and ``optimize_mirroring`` only, at 1 and at 8 threads
     - 6, all identical
     - 11,252
   * - The flow's ``flow/mirror.tcl`` (the same, with one more
       ``set_thread_count`` call)
     - 4, all identical
     - 11,253
   * - Timing read and a hold repair pass first, 8 threads
     - 4, all identical
     - 11,254

So the result follows what the session did before the step, not the database
and not the thread count. A fresh session with a fixed script repeats it, and
a session that has run the threaded tree and repair steps does not. This fits
an order taken from the cells' memory addresses inside the command, which the
threaded steps before it leave different in every run. The source of the
installed OpenROAD is not on the machine, so the order itself was not read,
and no setting of the command pins it. It is listed as a weakness of the tool.

Fix
---

The tree stage now ends after its detailed placement (``5_0_tree.odb``), and
``flow/mirror.tcl`` runs ``optimize_mirroring`` in a session of its own to
``5_cts.odb``. The stage's reports moved to ``flow/cts_report.tcl``, which reads
the mirrored database. The top's stitch stage, the other stage that mirrored
after threaded repair, does the same. The placement stage mirrors after its
repair as well; it repeated in every build so far, and it gets the same
change with the spare cells, which change that stage anyway.

Four builds of the new stage from the same ``4_3_stitch.odb``, two side by side
and then two more side by side with the machine loaded to 9 to 10, gave the
same ``5_0_tree.odb`` and the same ``5_cts.odb`` byte for byte (11,253 mirrored
in each).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Builds of the tree stage
     - Before (2525e45)
     - After
   * - Sessions
     - 2
     - 4
   * - Distinct ``5_cts.odb``
     - 2
     - 1
   * - Mirrored cells
     - 11,253 and 11,252
     - 11,253 in each

Also
----

- The functional SDC files source the signoff command's SDC library by an
  absolute path, which no stage declared. ``flow/stage.py`` now adds every file
  that a declared Tcl or SDC input sources by a literal path to the stage's
  content hash, and names them in the stage log.
- ``make signoff`` writes the host's CPU model, core count and the tools'
  versions to ``build/host.txt`` (``flow/host_info.sh``). Every run record from
  this one on gives them.

Not checked
-----------

The global route stage, built twice side by side from the new ``5_cts.odb``,
gave the same ``6_1_groute.odb`` byte for byte (dafb0e03...). The detailed
route, final database and ECO stages have no ``optimize_mirroring`` and were
not built twice in this run.
