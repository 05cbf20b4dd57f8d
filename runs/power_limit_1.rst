Standard-cell power limit
=========================

Release 1.2 holds the standard-cell power on the locked workload to 90% of
release 1.1's at each grade. The standard-cell figure is the sign-off
power check's ``power_mw`` less its ``macro_power_mw``, both from the
``figures`` of ``build/signoff/peel_cfo-GRADE/report.json``. The check is
``scripts/check_power.py`` (``make power_limit [GRADE=...] [REPORT=...]``),
and it reads its limits from ``flow/power_limits.txt``.

Limits
------

The figures are those of the reports of runs signoff-1v1-7 and signoff-1v0-7,
the sign-off runs of release 1.1 (flow of 5082366).

.. list-table::
   :header-rows: 1

   * - Grade
     - ``power_mw``
     - ``macro_power_mw``
     - Standard cells (mW)
     - Limit, 90% (mW)
   * - 1v1
     - 76.3163
     - 41.0257
     - 35.2906
     - 31.7616
   * - 1v0
     - 71.0593
     - 39.0360
     - 32.0233
     - 28.8210

At 1v1 the report's split by kind agrees with this figure. Registers
(``sequential_power_mw``) take 16.65 mW, other logic 11.80 mW and the clock
tree 6.84 mW, 35.29 mW together.

Runs on release 1.1
-------------------

Both reports of release 1.1 are over the limits of 1.2 by construction, so
the check fails on them with exit status 2 from make.

.. code-block:: text

   $ make power_limit GRADE=1v1 REPORT=<build of signoff-1v1-7>/signoff/peel_cfo-1v1/report.json
   power_mw: 76.3163
   macro_power_mw: 41.0257
   standard-cell power_mw: 35.2906
   limit_mw: 31.7616 (90.0% of 35.2906)
   margin_mw: -3.5290
   check_power: FAIL grade 1v1: standard-cell power 35.2906 mW is 3.5290 mW over the limit of 31.7616 mW

   $ make power_limit GRADE=1v0 REPORT=<build of signoff-1v0-7>/signoff/peel_cfo-1v0/report.json
   standard-cell power_mw: 32.0233
   limit_mw: 28.8210 (90.0% of 32.0233)
   margin_mw: -3.2023
   check_power: FAIL grade 1v0: standard-cell power 32.0233 mW is 3.2023 mW over the limit of 28.8210 mW

Bad and doctored inputs
-----------------------

Each input below is a copy of one of the two reports with one figure
removed or changed, written outside the repository.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
     - Exit status
   * - 1v1 copy without ``macro_power_mw``
     - ``check_power: FAIL the report has no figure macro_power_mw``
     - 2
   * - 1v1 copy with ``power_mw`` as the text ``"76.3"``
     - ``check_power: FAIL figure power_mw is not a power in mW: '76.3'``
     - 2
   * - 1v1 copy at 31.7617 mW of standard cells
     - ``margin_mw: -0.0001``, FAIL
     - 2
   * - 1v1 copy with ``power_mw`` 4 mW lower
     - ``standard-cell power_mw: 31.2906``, ``margin_mw: 0.4710``,
       ``check_power: PASS grade 1v1``
     - 0
   * - 1v0 copy with ``power_mw`` 3.5 mW lower
     - ``standard-cell power_mw: 28.5233``, ``margin_mw: 0.2977``,
       ``check_power: PASS grade 1v0``
     - 0
   * - 1v1 copy read as grade 1v0
     - ``check_power: FAIL the report is of 'peel_cfo-1v1', not of grade 1v0``
     - 2
   * - a report path that does not exist
     - ``check_power: FAIL cannot read the report ...: No such file or directory``
     - 2
   * - grade 1v2 (script called directly)
     - ``check_power: FAIL unknown grade '1v2', the limits hold 1v0, 1v1``
     - 1
   * - a report without ``figures``, and a file that is not JSON
     - ``has no figures``, ``is not JSON``
     - 1

The script also failed on a copy of the limits file with a line of two
fields, with a limit above its reference, and with no limits file at all.
``make power_limit GRADE=1v2`` stops in ``flow/config.mk`` before the script
runs.

Not checked
-----------

- The check judges the figures that the sign-off command writes and does
  not compute power itself. Its verdict stands on the report of the run that
  it is given, so a report of a stale run passes or fails as that run did.
- No report of release 1.2 exists yet, so the check has not passed on a
  real report. The two passes above are on doctored copies.
