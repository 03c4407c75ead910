r73: the bound of the correction table at 4, 16 and 32 entries
================================================================

The design is built at 32 entries. The engine's compare of a back-channel entry and of an
accumulator address with ``CORR_ENTRIES`` (``rtl/adapt_engine.sv``, ``bc_accept`` and
``cfg_acc``) decides whether an update or an access lies past the table. At 32 entries every
value of the 5-bit entry field is below 32, so the compare is always true, and no output of
the built design can show a change that raises its bound, such as ``<=`` for ``<``. CI built
the bench at 32 entries only, so a copy whose engine takes an update to entry ``CORR_ENTRIES``
could fail none of its tests. The change shows at 4 and 16 entries, which the package allows
and no run built. Run r73 adds the bench run ``entry_bound`` (022c00a), builds the bench at 4
and 16 entries as well (``make bench-sizes``, 44eb8c9 and 15b29f5, in CI from 3ae445a) and
plants the fault in sign-off's faults item. No RTL,
constraint or layout file changed, and no layout was run.

Runs on a machine shared with other jobs, at a load of about 3 to 6 on 15 cores.

``make bench-sizes`` in a CI rehearsal of 3ae445a (clean clone, empty home), sizes 4, 16 and 32
in that order::

  pass    1.12 s  +test=entry_bound +seed=1
  pass    0.81 s  +test=entry_bound +seed=2
  total 1.93 s, 2 runs, 0 failed
  pass    1.64 s  +test=entry_bound +seed=1
  pass    1.34 s  +test=entry_bound +seed=2
  total 2.98 s, 2 runs, 0 failed
  pass    1.31 s  +test=entry_bound +seed=1
  pass    1.07 s  +test=entry_bound +seed=2
  total 2.38 s, 2 runs, 0 failed
  bench-sizes: 0 of 3 sizes failed

The runs' own summary lines give the entries past the table: 4, 9 and 31 (seed 1) and 4, 18
and 31 (seed 2) at 4 entries, 16, 29 and 31 and 16, 22 and 31 at 16 entries, none at 32.
Each run at 4 and 16 entries sent 40 updates past the table. A build takes about 8 to 12
minutes, most of it one compiler process. ``make bench`` on the working tree with the new run
passed 12 of 12 (67.0 s).

The runs on faulty copies
-------------------------

Copies of the tree with one line of ``rtl/adapt_engine.sv`` changed, each built at the sizes
named, ``entry_bound`` with seeds 1 and 2:

.. list-table::
   :header-rows: 1

   * - Change
     - Size
     - Result
     - First mismatch
   * - ``bc_accept``: ``6'(bc_entry) <= 6'(ENTRIES)`` (``tests/faults/update_past_table_accepted.patch``)
     - 4, 16
     - BENCH FAIL, both seeds
     - ``lane 0 word driven in cycle 6584: symbol 4 expected 66 observed 67`` (4 entries, seed 1);
       the first 30 mismatches, the most that a run prints, are all codes of lane 0
   * - ``cfg_acc``: ``6'(cfg_entry) <= 6'(ENTRIES)`` (a probe, no fault entry)
     - 4
     - BENCH FAIL, both seeds
     - ``ring_out_data is ff, expected 00``, then ``capture of 2004 gave ffffffff, expected
       00000000``: a capture of lane 0's entry 4 answers entry 0's value

``make bench-sizes`` on the first copy, with 15b29f5's ``tools/sim.mk`` less the touch after a
build, ran every size and ended with exit 2::

  FAIL    1.46 s  +test=entry_bound +seed=1
  FAIL    1.43 s  +test=entry_bound +seed=2
  total 2.89 s, 2 runs, 2 failed
  FAIL    1.76 s  +test=entry_bound +seed=1
  FAIL    1.60 s  +test=entry_bound +seed=2
  total 3.36 s, 2 runs, 2 failed
  pass    1.52 s  +test=entry_bound +seed=1
  pass    1.36 s  +test=entry_bound +seed=2
  total 2.88 s, 2 runs, 0 failed
  bench-sizes: 2 of 3 sizes failed

The built size passes on that copy, as it must: at 32 entries the changed compare gives the
same value for every input.

The main runs at 4 and 16 entries
---------------------------------

The twelve main runs were run once at 4 and at 16 entries on 295020a's RTL and bench, built by
hand from package copies made with the same sed commands. Pass at both sizes: ``workload``,
``fir``, ``feeder``, ``ring``, ``ring_slow``, ``reset_ring``, ``reset_withdraw``; ``adapt`` at 16.
Fail: ``vectors`` at both (the vector files are generated at 32 entries and the bench does not
parse them at another size), ``adapt`` at 4 (it sets and checks entries 7 and 12 as table
entries), ``reset_tx``, ``reset_sweep`` and ``reset_both`` at both. The first messages are in
the testbench notes (Other table sizes) and in the rows ``bench-corr4`` and ``bench-corr16`` of
``signoff/pending``. Their causes were not investigated.

Sign-off's faults item
----------------------

``signoff run signoff/txffe.toml --only faults`` on the working tree of 3ae445a, with its own
output folder, planted the seven faults of ``signoff/txffe.toml``, each in a copy of the
project, and ran each fault's command on a clean copy as well (28 minutes)::

  PASS  faults       7 of 7 items passed, 1690 s
          pass update_past_table_accepted: the command exited with 2 and printed 'FAIL'
  SIGNOFF PARTIAL txffe (not signed off): 1 passed; not run: lock, design, bench, ...

On the clean copy ``make bench-size-4`` passed both runs. On the planted copy both failed::

  FAIL    1.27 s  +test=entry_bound +seed=1
  FAIL    1.31 s  +test=entry_bound +seed=2
  total 2.57 s, 2 runs, 2 failed

The other six faults passed as in run r72.

CI
--

A CI rehearsal of 15b29f5 on a clean clone with an empty home passed 16 of 16 steps in 41
minutes, with the machine otherwise quiet; its ``bench-sizes`` step built the three benches side
by side and passed all six runs (0 of 3 sizes failed). A rehearsal of 3ae445a, beside the faults
run above, passed 16 of 16 in 53 minutes. The commits after 15b29f5 change documents and run
records only.

After the record
----------------

Commits 06da60f, f18055d and 88b3553 change how the bench and the make files are written: one
start task serves ``adapt`` and ``entry_bound``, and one macro makes the sized copy of the RTL
package for the bench builds and for the tile's size trial. After them every log of ``make
bench`` (12 of 12) and ``make bench-sizes`` (0 of 3 sizes failed) equals the one before, apart
from Verilator's time lines, ``make signoff-function-top`` passed lock, design, bench, coverage
and mutants, and ``make -n synth-tile-trial CORR_ENTRIES=4`` expands as before but for the removal
of a copy whose size did not take.
