.. ===========================================================================
.. t2_retire_wrap_test.rst : retire search behind the wrap, mutant proofs
.. ===========================================================================

=====================================================
Test run T2: retirement behind the wrap and mutant 10
=====================================================

1. What ran
===========

The RTL is unchanged. ``test=completions`` gained a case at its end, and
tests/formal gained an equivalence proof that run.sh now runs after the
SymbiYosys jobs. The sign-off runs, at 4 jobs, were:

- ``signoff run signoff/stash_engine.toml -j 4 --only mutants`` before the
  change and again after it;
- ``signoff run signoff/stash_engine.toml -j 4 --only
  lock,design,bench,coverage`` after it.

Both mutants runs drew the same 50 mutants, whose survivors are those of
T1 (10, 28, 91, 93 and 98).

2. Mutant 28
============

The mutant gives entry 96 in place of 97 when the retire search wraps and
97 is the first unfinished entry behind the wrap. The head stops one search
(two edges) early at 96, which is finished, so a record waiting for entry
96 leaves two edges late. T1 found no time for this in the interface. The
implementation specification does fix one, since the find-first takes two
cycles wherever the entry lies (sections 3.4 and 5.3), so the delay from a
head finish to the release of the record behind it cannot depend on the
entry found.

The new case holds the response of the line in entry 255, fills entries 0
up to an entry P with lines that finish, puts a record behind P - 1 and
holds the line in P. Once the head line is let go, the search finds P
through group_first. Sixteen laps place P in each group of sixteen and at
each index within its group. The delay from the head line's finish to the
record's release must be the same in every lap whose finish falls on an
edge of the same parity, because the search phase alternates. A second
record behind P leaves early if a search skips P, which the model's
release check catches. On the design the delay is 14 edges after an even
edge and 13 after an odd one, and with mutant 28:

.. code-block:: text

   ERROR edge 4282 (4894.326 ns): retire behind the wrap: first unfinished entry 178, record left 13 edges after the head finished, 15 with entry 97

The lap with P = 97 was the first of its parity, so it is named as the
reference and each later lap of that parity fails against it.

3. Mutant 10
============

T1 showed mutant 10 equivalent by a proof that was not kept. It is now
tests/formal/equiv_singles_lost.sh. The script writes a copy of
ras_events.sv with bit 1 of singles_lost forced where candidate 2 or 3 is
queued, and compares it with the RTL by ``equiv_make``, ``equiv_simple
-seq 2`` and ``equiv_induct -seq 2``. Registers are matched by name, so the
proof holds from any state. A copy with the bit forced to 1 must fail the
same check, which shows that the check can fail.

.. code-block:: text

   PASS stuck0_c2 equivalent
   PASS stuck0_c3 equivalent
   PASS stuck1_c3 differs
   PASS singles_lost bit 1 is 0 wherever a candidate is queued

signoff still lists the mutant as a survivor, because its own proof
reaches its frame limit without a decision.

4. Mutants 91, 93 and 98
========================

These are left as survivors for the reasons of T1, section 2.4. Each shows
only when a reset is shorter than the FIFO handshake, which section 11 of
the interface specification rules out. For mutant 91 this was tried with a
copy of the bench whose minimum reset was 2 ns in place of 30 ns, on the
mutated netlist. ``test=ras_reset`` passed with no mutant and failed with
mutant 91:

.. code-block:: text

   ERROR edge 2730 (3120.301 ns): RAS event 30001e06 matches no expected event

With such a pulse the clk side drops its run request while clk_ras sees no
reset, so the read side still takes the write pointer, which the mutant
clears early. The same copy fails ``test=core_reset`` and
``test=both_resets`` with no mutant, because the bench's reset checks
assume the minimum length, so it tells nothing about mutants 93 and 98.

5. Results
==========

The figures before and after are listed below.

==============================  ==================  ==================
Figure                          before              T2
==============================  ==================  ==================
general mutants caught          28 of 30            29 of 30
control mutants caught          17 of 20            17 of 20
test=completions, cycles        3,288               8,388
line and branch coverage        --                  100%, 98.5%
12 runs, wall time              --                  3.2 s
==============================  ==================  ==================

6. Open
=======

- Mutant 10 stays a survivor in signoff's count, with the proof of
  section 3 as the reason.
- Mutants 91, 93 and 98 stay survivors. No bench run with resets of the
  minimum length can show them, and no proof under that rule was run.
- Gate-level runs of the new case were not run.
