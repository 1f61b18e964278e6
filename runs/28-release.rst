Run 28: release 2.1
===================

The release bars and the record were run in the working folder on the
layouts that ``make`` builds at commit 13910e9, which equal run 27's: the
partition of release 2.0 and the ECO top of stage ``10_spare``.

- ``signoff run signoff/imc_top_eco.toml --record`` gave SIGNOFF PASS and
  wrote the ECO top's 15 figures into ``runs/signoff.csv``. Sign-off refuses
  ``--record`` together with ``--release``, so the record had a run of its
  own just before the release runs.
- ``signoff run --release`` gave SIGNOFF PASS for ``imc_chan`` and
  ``imc_top_eco`` (``28-imc_chan-release.txt``,
  ``28-imc_top_eco-release.txt``): every check, the record of 17 figures
  included, with nothing open.
- ``make handoff`` built all 62 files and the file list from these layouts
  and reports in 18 minutes, with ``mask_changes.txt`` listing 11 changed
  layers. The read-back gives 96 passes and 3 misses of the known kinds
  (35.0 ps better at fast, 13.2 and 15.3 ps worse at slow), which stay in
  ``signoff/pending``. The file list names the commit with local changes,
  since the README was being edited in the same folder.

Release 2.0 against release 2.1 of the top (sign-off of runs 25 and 28):

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - setup ``func`` / ``func_aged``, slow
     - +0.849 / +0.679 ns
     - +0.849 / +0.679 ns
   * - hold ``func`` / ``func_aged``, fast
     - +0.139 / +0.132 ns
     - +0.139 / +0.132 ns
   * - setup ``shift`` / ``shift_aged``, slow
     - +23.729 / +23.571 ns
     - +23.729 / +23.570 ns
   * - hold ``shift`` / ``shift_aged``, fast
     - +0.139 / +0.132 ns
     - +0.139 / +0.132 ns
   * - power at the workload, typical corner
     - 165.88 mW
     - 165.88 mW
   * - static IR drop, VDD / VSS
     - 0.179% / 0.168%
     - 0.179% / 0.168%
   * - wire length
     - 1,024,730 um
     - 1,028,339 um
   * - cells after synthesis
     - 6,873
     - 6,890 (the patched netlist; the layout's cells are unchanged)
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 84
   * - spare cells left
     - 80
     - 66

The power at the workload is equal to 0.01 mW. The share of the 14 spares
and their 3.6 mm of wire was not looked up in the power report.
