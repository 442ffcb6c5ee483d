Release 1.0
===========

Release 1.0 of ``spurrite_cfa`` is commit 80dec0d. Its layout is the one built
by the whole run of the run record "Closure to sign-off", and its released LEF
abstract and Liberty models are the files under ``views/``.

The release was judged in two runs on the same build folder, a fresh clone
whose ``build/`` was empty when ``make signoff`` started:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - verdict
   * - ``make signoff`` (the flow from synthesis to GDS, the whole sign-off run
       with ``--record``, and the project's own scripts beside it)
     - 5f54af4, fast-forwarded to d092aed before the sign-off command started
     - SIGNOFF PASS, 29 passed; every project script passed
   * - ``signoff run signoff/spurrite_cfa.toml --release``
     - 80dec0d, after ``make`` rebuilt the abstract and the models with the
       scripts of that commit (byte for byte the files under ``views/``)
     - SIGNOFF PASS with the release bars, 31 passed

Between the two runs only the sign-off configuration, ``runs/signoff.csv``, the
released views and the scripts' header lines of those views changed, so no
stage of the flow ran again. The release run's ``rebuilt`` check compared the
three released views with the ones just built, and its ``record`` check
compared its figures with ``runs/signoff.csv``.

The release run's verdict lines (``runs/10/release.txt``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 1196 s
   PASS  mutants      2 of 2 items passed, 2623 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS spurrite_cfa: 31 passed; not applicable: frozen, levels, faults

Every figure that ``runs/signoff.csv`` holds was measured again within its 2%
(setup +0.036924 ns, hold +0.048268 ns and power 144.92 mW, as recorded).

The pending list (``signoff/pending``) is empty, and no item of the sign-off
command is open. What was not run, and the weaknesses that stay, are listed in
the README under Status.
