=============================
Survivors of the mutant check
=============================

The mutant check left five survivors, four of the 30 mutants drawn over all
modules and one of the 20 in control logic. We read each one against the
specification and the interface specification, and either proved it
equivalent, caught it with a new bench step, or worked out why no check at
the ports can catch it. Three are equivalent, survivor 27 is now caught, and
survivor 15 remains open because the specifications leave its outcome free.
Survivor 8 as its text reads (the whole condition stuck at 0) is not
equivalent, so the bench has two steps that catch it.

.. list-table::
   :header-rows: 1
   :widths: 14 30 32 24

   * - Survivor
     - What it changes
     - Check or argument
     - How it was shown
   * - 1, ``wtu_walker.v:347``, bit 1 of the read of ``window[w]`` in
       ``window[w] + 1``
     - The walker's three-cycle merge window after a fill counts 0, 3, 2
       instead of 0, 1, 2. Nothing changes at the ports.
     - Equivalent. ``window`` is read only in the DONE phase, and both ways
       into DONE write it to 0. The exit compare ``window[w] == 2`` reads it
       unmutated, so DONE still lasts exactly three cycles. The value left
       behind in IDLE differs but is overwritten before it is read again.
     - SBY proof (below), PASS in 19 s. The same miter with bit 0 inverted
       instead fails at step 9.
   * - 8, ``wtu_packer.v:152``, ``halt_now & line_empty`` stuck at 0
     - The mutant check applies it only to the select of ``word_count``'s
       multiplexer, so in S_LINE under a halt with no pair taken the count
       follows the pixel-reset branch. That branch adds a word only while
       ``lane`` is not 0. Nothing changes at the ports.
     - Equivalent. In S_LINE ``lane`` is 0 whenever ``pair_count`` is 0.
       Besides, the state still goes to S_IDLE, and ``word_count`` is read
       only in S_PAD, which is reached again only through a frame start that
       clears it. The whole condition stuck at 0 (a stronger mutant) is
       caught by new last steps of ``test=disable`` and
       ``test=reset_pclk``. Two whole lines of a six-line frame are sent and
       the source stops. Then ENABLE is cleared, or ``prst_n`` is pulsed,
       and the frame must end with exactly two lines written and no
       LINE_SHORT.
     - SBY proof (below), PASS in 50 s. The same miter fails at step 8 when
       the count follows the pixel-reset branch on every pixel reset in
       S_LINE. With the whole condition stuck at 0 the bench fails
       ``test=disable`` (``frame drained: STATUS reads 00000003 after
       100000 ns``) and ``test=reset_pclk`` (``stray write at PA
       2d0148a000``). The unmutated bench passes.
   * - 15, ``wtu_xlat.v:251``, ``~flush_req`` stuck at 1 in ``idle``
     - ``idle`` can rise one cycle after a flush request instead of two
       cycles after the flush. Only the control unit's drain test reads it
       (the gate enable is held open by FLUSH_BUSY through the flush). A
       flush request that reaches the translation block in the cycle before
       a draining frame would end then no longer keeps the frame busy, and
       the frame ends before the walks that the flush causes.
     - Open, because the specifications leave this outcome free. Unmutated,
       a flush request that reaches the translation block one cycle before
       the drain would end keeps the frame draining until the flush's walks
       have finished, and one that reaches it in that cycle or later does
       not. The mutant moves that boundary by one cycle. Neither
       specification says whether a flush that starts as a frame finishes
       draining belongs to the drain (the interface specification's table
       of requests that meet has no such row), and neither gives the cycle
       from the B that completes one flush to the start of the next. At the
       ports both outcomes are therefore allowed, and no check can tell on
       which side of the boundary a given cycle must fall.
     - An instrumented scratch bench placed a second flush by the B that
       completes the first, swept the frame's last B from 1 to 10 cycles
       after that B, and held the flush's leaf reads. Unmutated, STATUS read
       BUSY 0 with three leaf reads held for gaps 1 to 4, and BUSY 1 from
       gap 5. With the mutant it read BUSY 0 for gaps 1 to 5 and BUSY 1 from
       gap 6. The same two outcomes appear, one gap apart.
   * - 27, ``wtu_prefetch.v:252``, bit 1 of ``progress`` inverted in
       ``progress == QUEUED`` (slot 10)
     - On a line release, slot 10 counts PEND as work in flight and QUEUED as
       none. A released pending slot is kept as an orphan and looked up, so
       the page of a line that has been written is walked again and its half
       is refilled later. No burst address or data changes.
     - Caught by the new last step of ``test=flush_remap``. The QUEUED case
       cannot occur, since a line's last page is looked up after its other
       pages and a new miss is queued behind any queued one. The PEND case
       needs a flush in the cycle that issues the last burst of an odd line
       of three or more pages. A FLUSH written while another flush waits for
       its B responses starts a fixed number of cycles after the B that
       completes the first, so the bench places it by that B. Two lines of
       1056 pixels from page offset FC0 touch three pages each, and line 1's
       last burst waits under the outstanding limit for a later B. The step
       sweeps the gap between the two B responses from 2 to 8 cycles, which
       moves the flush from before that burst to after it. A flush returns
       every live slot to wait for a lookup, and a released slot with no
       lookup, queued miss or walk attached is emptied (specification,
       sections Miss handling and merge, and Flush and stale walks). With one
       lookup per cycle, at most one of line 1's pages may be walked after
       its last burst. The step also fails unless the sweep lands on both
       sides of the release.
     - With the mutant applied by hand in a scratch copy, the bench fails
       ``test=flush_remap`` at gap 5, where the flush reaches the prefetcher
       in the cycle that issues the last burst (``2 pages of line 1 walked
       after its last burst was issued in cycle 194128, at most 1
       allowed``). The unmutated bench passes, with one page walked after
       the last burst at gap 5 and none at the other gaps. Cutting the sweep
       to gaps 2 to 4 fails the coverage test (``0 sweep steps flushed
       before the release and 3 in or after it, need both``).
   * - 106, ``wtu_burst.v:231``, the constant 1 of ``job_slot + 1 <
       job_count`` inverted for slot 0
     - On a pop without a push, job entry 0 takes entry 1 even when the
       queue held one job, so the now empty entry 0 holds a stale copy.
     - Equivalent. An entry at or above ``job_count`` is written by a push
       before it is read. Entry 0's drop flag is read only with
       ``job_valid``, and its partial flag reaches ``push_strb``, which the
       write-data queue takes only with ``push``, two cycles after a read
       that needed ``job_valid``.
     - SBY proof (below), PASS in 22 s. The same miter with the constant 2
       for slot 0 fails at step 7.

Proofs
======

The three proofs are miters in ``tests/mutants/``, and ``make
mutant-proofs`` runs them outside CI. At run time the runner copies each
module from ``rtl/`` twice, renames the copies and applies the mutant to one
of them by an exact text substitution, which stops the run if the text it
expects is not found. Each miter drives both copies from the same inputs and
asserts that every output is equal from the third cycle after a reset in
cycle 0. Every flop
starts at zero, as in the mutant check. The script is ``prep -top miter``,
``setundef -zero -init`` and ``abc pdr``. The walker and packer miters also run
``flatten``, ``memory_map`` and ``techmap`` before ``setundef``.

For the walker, the walk cache wrapper is cut out of both copies. Its read
data becomes one input shared by both, and its read enable, read address,
write enable, and (with a write) its write address and data are compared as
outputs. Memories with equal pins return equal data, so a free shared read
data covers every content. Only walker 1 is mutated, which is where the
mutant check's netlist places it:
``window[w] <= (window[w] ^ {(w == 1), 1'b0}) + 2'd1``.

For the packer, the mutant copy adds at the end of the S_LINE item
``if (halt_now & line_empty & pixel_rst & (lane != 2'd0)) word_count <=
word_count + 10'd1``, which is what the mutant check's netlist does to that
register alone.

For burst issue, only the compare of slot 0 is mutated, as in the mutant
check's netlist: ``((job_slot == 0) ? 0 : job_slot + 1) < job_count``.
``push_strb`` is compared only when ``push`` is 1, since the write-data
queue writes an entry only then. Every other output is compared in every
cycle.

Each proof has a negative control, the same miter with an edit that does
change the ports: bit 0 of ``window[w]`` inverted instead of bit 1, the
packer's word count added on every pixel reset in S_LINE, and the constant 2
for slot 0. The runner requires every proof to end in PASS and every control
in FAIL, and exits non-zero otherwise, also on an error or on the 600 s
timeout of each run. ``make mutant-proofs`` printed the following.

.. list-table::
   :header-rows: 1

   * - Miter
     - Result
   * - survivor 1, walker
     - ``PASS survivor_1: proved equivalent in 15 s``
   * - survivor 8, packer
     - ``PASS survivor_8: proved equivalent in 62 s``
   * - survivor 106, burst issue
     - ``PASS survivor_106: proved equivalent in 24 s``
   * - control of survivor 1
     - ``PASS control_1: miter fails at step 10 in 13 s, as it must``
   * - control of survivor 8
     - ``PASS control_8: miter fails at step 8 in 5 s, as it must``
   * - control of survivor 106
     - ``PASS control_106: miter fails at step 7 in 6 s, as it must``

The whole run took 2 min 20 s. The walker's control has ended at step 9 in
one run and at step 10 in others, because the counterexample is the one that
``abc pdr`` happens to find.

Bench runs
==========

The whole condition of survivor 8 stuck at 0 was applied to a scratch copy of
the repository, in which line 152 of ``rtl/wtu_packer.v`` reads ``if (1'b0)
begin``. ``signoff run signoff/wtu.toml --only bench`` ran there and in the
repository itself. ``--only mutants`` then ran on the repository with the new
bench steps. These are the first four rows below.

For survivors 15 and 27 we applied each mutant by hand to a scratch copy,
with the bench that has the release sweep. Line 252 of
``rtl/wtu_prefetch.v`` then compares ``((s == 10) ? (progress ^ 3'b010) :
progress) == QUEUED``, and line 251 of ``rtl/wtu_xlat.v`` drops the
``~flush_req`` term. The mutant check's netlist shows that survivor 27 acts on
both the phase and the orphan flag of slot 10, as the hand copy does. The
same bench ran on the unmutated RTL in a third copy, and ``--only mutants``
ran once on the repository. Each run had its own output folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - bench, whole condition of survivor 8 stuck at 0
     - FAIL, 15 of 17 items, ``run/test=disable`` and ``run/test=reset_pclk``
   * - bench, before the release sweep
     - PASS, 17 of 17 items, runs together 8.7 s of simulation
   * - mutants, before the release sweep
     - PASS, 2 of 2 items, the same five survivors (26 of 30 and 19 of 20)
   * - bench, survivor 27 applied by hand
     - FAIL, 16 of 17 items, ``run/test=flush_remap`` (``flush at a line
       release, delay 5: 2 pages of line 1 walked after its last burst was
       issued in cycle 194128, at most 1 allowed``)
   * - bench, survivor 15 applied by hand
     - PASS, 17 of 17 items, so survivor 15 is not caught
   * - bench, with the release sweep
     - PASS, 17 of 17 items, runs together 7.3 s of simulation.
       ``test=flush_remap`` ends at 251 us, of which the sweep takes 77 us
   * - mutants, with the release sweep
     - PASS, 2 of 2 items, 27 of 30 caught (2 others proved equivalent, 1
       set aside) and 19 of 20. Survivor 27 is caught by
       ``test=flush_remap``, and survivors 1, 8, 15 and 106 remain
   * - mutants in run r10 (``make signoff``)
     - PASS, 2 of 2 items, the same count and the same four survivors

The mutant check still lists survivors 1, 8 and 106, because its own proof
gives up after about a minute (in run r09 it proved survivor 8 itself, so
its count depends on the machine's load). Survivor 15 stays open for the
reason in its row. A check for it would first need the specifications to
say whether a flush that starts as a frame finishes draining belongs to the
drain.

Release 1.1
===========

The shipping release's patched RTL and bench get the mutant check in CI
(``signoff run signoff/wtu_eco1.toml --only lock,design,bench,coverage,mutants``,
run in a clean clone of commit 737d69c). It caught 28 of 30 mutants
over all modules and 19 of 20 in control logic. The patch moves the line
numbers of ``rtl/wtu_packer.v``, ``rtl/wtu_ctrl.v`` and
``rtl/wtu_prefetch.v``, so the draw differs from release 1.0's and the
numbers do not carry over. Three survivors remain.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Survivor
     - Status
     - How it was shown
   * - 1 (all), ``wtu_walker.v:347``
     - equivalent, as survivor 1 of release 1.0, since the walker is
       unchanged
     - ``make mutant-proofs``, miter ``walker_window``
   * - 107 (control), ``wtu_burst.v:231``
     - equivalent, the same mutant as survivor 106 of release 1.0
     - ``make mutant-proofs``, miter ``burst_job_queue``
   * - 15 (all), ``wtu_xlat.v:251``
     - not observable at the ports of release 1.1 within what the interface
       specification leaves free
     - instrumented scratch runs, below

Release 1.1 states the outcome of a flush that meets a draining frame
(interface specification, section Requests that meet), and
``test=disable`` checks it over a sweep of the flush across the drain. With
the fix for F4, the frame's end releases every page slot, so a flush after
that point starts no lookup and no walk. The mutant lets ``idle`` rise in
the cycle after a flush request instead of waiting for the flush, and that
now only moves FRAME_DONE. In scratch runs the second flush's request
reached the translation block 5 cycles after the B that completed the first
flush, and the held leaf read was released at delays from -3 to +8 cycles
of that B. At a delay of 2, the frame's end came 9 cycles after the B
unmutated and 7 with the mutant. At every other delay both were equal. The
read addresses and their timing were the same in every step. FRAME_DONE,
BUSY, FRAMES and ``ring_irq`` reach the ring through the status snapshot,
whose timing the interface specification leaves free within its 10 rclk
bound, and a following frame waits for the flush either way. No check at
the ports can therefore tell the two apart, and the mutant stays a listed
survivor.

Release 1.2
===========

The RTL and bench of release 1.2 are those of release 1.1 with the fixes
of F5 and F6, and the mutant check runs on them in CI (``signoff run
signoff/wtu.toml --only lock,design,bench,coverage,mutants``, and the same
check in run r14's sign-off). It caught 28 of 30 mutants over all modules
and 19 of 20 in control logic, and left survivors 1 and 15 of the 30 and
106 of the 20, the same mutants as in release 1.1 (``wtu_walker.v:347``,
``wtu_xlat.v:251`` and ``wtu_burst.v:231``). ``make mutant-proofs`` proved
1, 8 and 106 equivalent again on the 1.2 RTL, each with its negative
control failing, and survivor 15 stays open for the reason above.

Faults outside the draw
=======================

One fault that the mutant check did not draw passed every test in CI at
commit 05029c2. In ``rtl/wtu_packer.v`` the pixel-reset branch of S_LINE
sends the word in progress when ``lane`` is not 0, and line 169 counts it
(``word_count <= word_count + 10'd1``). Without that line the pad that
follows still sends a full line's count of zero words, so the cut line
takes one word more than its bursts. Burst issue is left with one word that
never makes a burst, ``addr_idle`` stays low and the frame never finishes
draining, so BUSY stays 1 and FRAMES does not count it.

``test=reset_pclk`` cut its line after 100 pairs, a whole number of words,
so the branch never had a word in progress. The step now cuts the third
line after 100, 101, 102 and 103 pairs, one frame each, and each cut frame
is followed by a frame that stays armed through a second pixel reset, as
before. With line 169 removed, in a scratch copy of the repository,
``signoff run signoff/wtu.toml --only bench`` failed 16 of 17 items:
``run/test=reset_pclk`` (``FRAMES reads 4 after 100000 ns, waiting for 5``,
at the 101-pair cut). On the unmutated RTL, ``--only
lock,design,bench,coverage,mutants`` passed with 17 of 17 bench items, line
and branch coverage of 99.5% and 98.8%, and the same mutant count and
survivors as above (28 of 30 and 19 of 20).
