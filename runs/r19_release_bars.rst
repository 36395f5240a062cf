==================================================
r19: the release bars on the new b0 and b1 layouts
==================================================

Release 1.1 is not recorded: ``make signoff`` with the release bars has not
run from a clean checkout of the files that hold revision b1. A first such run
(``make signoff TOOL_THREADS=6 SIGNOFF_FLAGS=--release`` in a fresh clone of
commit ec28ee8, beside a copy of the locked limits' folder) was stopped during
the a0 slice's sign-off, 20 minutes in, because with the b1 steps it would
have run for about four hours on this machine beside the other runs; it
recorded nothing.

The sign-off command ran with ``--release`` on the layouts that runs r17 and
r18 had rebuilt from committed files, each with its own ``--out`` under
``build/release/``:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - What it reports
   * - ``signoff run signoff/nx_slice_b0.toml --release --out build/release/nx_slice_b0``
     - SIGNOFF PASS, 30 checks passed
     - frozen, goals and record within 2% of run r17 (19:30 to 19:49)
   * - ``signoff run signoff/nx_exchange_b1.toml --release --out build/release/nx_exchange_b1``
     - SIGNOFF FAIL, 30 checks passed, ir failed
     - the drop row only (3.523% and 3.526%); frozen with base layers, goals and record within 2% of run r18; DRC on 327 windows with no judged marker (19:49 to 20:25)
   * - ``signoff run signoff/nx_exchange_b0.toml --release --out build/release/nx_exchange_b0``
     - SIGNOFF FAIL, 30 checks passed, ir failed
     - the drop row only; frozen, goals and record within 2% of run r17 (20:25 to 21:01)

Under the release bars an open item fails, so each top fails on the drop
row that ``signoff/pending`` lists for the command's one-row model, as the a0
and b0 tops did in release 1.0 (run r13). The a0 levels were not run with the
release bars again; their layouts and files are those of release 1.0.
