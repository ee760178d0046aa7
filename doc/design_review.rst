Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. Each finding below
gives the failing case, its severity, the fix now in the specification, and the test or run that covers it.
Testbench runs are named as in the testbench notes. A finding stays open until its test passes.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A lone search window, or a finger far behind the write pointer, is picked again while it runs. Its
       next word read from the store still holds the old state, so a group runs twice and energies count
       twice, or a finger sends its symbols twice.
     - high
     - When the pick is the running context, its next word comes from the write-back register.
     - ``wcdma_fingers`` run with a lone and a paired lagging finger, five-cycle gaps measured; ``search``
       run with a lone window, checked against the model; scheduler assertion on the five-cycle gap
   * - R2
     - With 200 fingers ahead of 16 windows in round-robin order, finding the next ready context by reading
       positions from the single-port store takes up to 200 reads, far more than the five-cycle switch.
     - high
     - A ready bit per context in flip-flops, set from the post-visit word at each visit start and by a
       walker in the store's free cycles.
     - ``mixed`` run (200 fingers, 16 windows), five-cycle gaps measured and asserted
   * - R3
     - A 1,024-chip coherent period split over two visits squares only the second half before the read,
       giving ``E + S2^2`` instead of ``E + (S1 + S2)^2``. Adding after the read puts two squares into the
       one-cycle loop.
     - high
     - The stored partial sums are read early in the visit and added ahead of the squarer. The loop holds
       only the 24-bit add.
     - ``search`` run with 1,024- and 512-chip periods in parts, against the model; placed timing of the
       energy loop
   * - R4
     - Clock gates are closed during reset, so gated flip-flops with a synchronous reset keep power-up
       values. A context can come up enabled.
     - high
     - The synchronized reset is ORed into every clock gate's enable.
     - four-state reset simulation; gate-level simulation from all ones; ``resets`` run with ``rst_n`` in
       mid-visit, then register reset values and new traffic
   * - R5
     - A toggle handshake repeats the last write after ``rst_n`` alone, makes a phantom transfer after
       ``hresetn`` alone, and drops a transfer in the first cycle after a synchronized ``hresetn``.
     - high
     - Four-phase handshake whose idle state is the reset state. Each side waits to see the other idle. The
       core reset state crosses as a flag. ``hresetn`` is used directly.
     - ``resets`` run: a write before each reset, read back after it, an access in the first cycle after
       each reset, and ``hresetn`` while the core serves a read
   * - R6
     - The host rewrites a running finger's word and the visit in flight writes its old state over it. A
       four-access word is torn by a write-back between accesses. A standard change lands on a visit in
       flight.
     - medium
     - Staging and snapshot registers, set and clear registers for enables, ERROR on writes to busy or
       enabled contexts and on standard or profile writes while not idle, busy and idle status.
     - ``registers`` run: re-arming a running finger; ``cdma_fingers`` run: standard change right after
       disabling all contexts
   * - R7
     - With 10-bit positions, a long hold on the symbol stream makes a finger 1,200 chips behind look 176
       behind, and it runs on overwritten chips.
     - medium
     - 12-bit chip counts, the lost rule, and all contexts marked lost after a hold of over 1,024 chips.
     - ``backpressure`` run with ``sym_ready`` low for more than 1,024 chips
   * - R8
     - A finger at phase 2 is taken as ready before its late tap's last chip is written, so late-tap
       symbols at the live edge use a chip 1,024 chips old.
     - medium
     - Readiness counts every chip that the visit reads, taps and window look-ahead included.
     - ``wcdma_fingers`` and ``cdma_fingers`` runs at phases 0 to 3 at the live edge, bit-exact against
       the model
   * - R9
     - One coherent period per search visit gives 89% of the array at 128-chip coherence. A later dwell costs
       full visits however few hypotheses survive, and the hypothesis word has no spare bit for a drop mark.
     - medium
     - A visit covers as many whole periods as fit in 512 chips. Drop marks in a flip-flop map gate the
       lanes, and groups with no survivors are skipped.
     - ``workload`` run with 128-chip coherence and a two-dwell screen, reporting correlations per cycle
   * - R10
     - The size check of the sign-off limits allows up to 150,000 cells, three times the first estimate of the size.
     - low
     - None in the limits, which guard against gross error. The size is held by choosing ``LANES`` from the
       first synthesis and by the cell count in the README.
     - first synthesis count in the runs record; the README's size row

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The WCDMA scrambling code restarts every 38,400 chips, but a context word with only the Gold
       registers runs on past the frame end, and every later symbol is noise.
     - high
     - A frame chip count and the initial ``x`` state in the WCDMA word. Both registers reload after chip
       38,399, also inside a four-chip step.
     - ``wcdma_fingers`` run across the frame restart of the cell code and of an off-cell code
   * - S2
     - Reserving the sorter for a whole last dwell lets a second window fall out of the buffer while it
       waits, and a window disabled in its last dwell never frees the sorter.
     - high
     - The report engine reads a completed window's hypotheses after the window has finished. Only a
       window's completing visit waits for the engine, and a visit always ends.
     - ``search`` run with two windows completing together and a window disabled in its last dwell while
       three others go on to report
   * - S3
     - The walker reads a running finger's old word and sets its ready bit after the write-back has stored
       the new position, so the finger runs on unwritten chips.
     - high
     - The walker skips running and prefetched contexts and discards a result when the word was written or
       the context picked after its read. The ready bit of the running context is set only from its post-visit
       word.
     - ``wcdma_fingers`` and ``cdma_fingers`` runs at the live edge; ``mixed`` run
   * - S4
     - A hold lets sample writes overwrite chips that the held visit has still to read, because loss is
       tested only at a visit's start. The lost limit also rejects every 512-chip visit.
     - medium
     - The lost test runs in every cycle of a visit and aborts it. Ready at ``d >= L + 9`` and lost at
       ``d > 1016`` leave room for 512-chip visits.
     - ``backpressure`` run: visits lost while held in mid-visit, and the distance limit at 1,016 and 1,017
       chips; SF 512 fingers in the ``wcdma_fingers`` run
   * - S5
     - A core reset of three ``clk`` cycles falls between two ``hclk`` edges, the bridge never sees it, and
       the AHB access hangs.
     - high
     - The reset flag stays set until the core, out of reset, has seen the request low.
     - ``resets`` run with a three-cycle ``rst_n`` pulse during an access, and with ``rst_n`` while an
       access waits after ``hresetn``
   * - S6
     - A split coherent period resumes from the anchor's code state, so its second part correlates with the
       wrong code, and middle parts overwrite earlier partial sums.
     - high
     - The anchor moves after every step of up to 512 chips, the part number is kept in the context word,
       and every part after the first adds the stored partial sums.
     - ``search`` run with 1,024- and 512-chip periods in parts; ``saturation`` run with 2,048-chip periods
       in four parts; both against the model

Release 1.1 review
------------------

Release 1.1 changes one behaviour on the 1.0 layout: a context whose visit position lies 1 to 1,024 chips
ahead of the write pointer waits for its chips instead of being marked lost. The walker leaves such a context
waiting, and it also reads a window that waits for its report. Both changes are in ``eco/ahead.patch``. The
proposed change was reviewed on paper against the requirements and the specification's sections on
readiness and loss, scheduling and holds.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A context that is cleared and later enabled again without a new word can alias, because its stored
       position is read modulo 4,096. Cleared at a distance ``d_c`` of at most 1,016, it reads as ahead from
       ``3,072 - d_c`` chips after the clear (2,056 at the least), where release 1.0 reads it as behind again
       only from ``4,096 - d_c`` (3,080 at the least).
     - high
     - Host rule in the specification (Host rules) and the interface: the enable is set again without a new
       word only within 2,048 chips of the clear, and a lost context only with a new word. A fresh bit per
       context in hardware was not taken, because it adds 256 flip-flops and a change of the clock tree to
       the frozen layout.
     - No run. The rule is the host's.
   * - E2
     - Under the first form of the patch, a window that waits a long time for its report drifts into the ahead
       range and waits instead of being lost, because the walker skips it during the wait.
     - high
     - The walker reads a window that waits for its report (second change of the patch). It sets the window's
       ready bit while the distance is in range, and the window's next pick marks it lost.
     - The ``report_wait`` scenarios, which end the ``ahead`` run: ``rpt_ready`` low for about 2,600 chips while
       a window waits for its report. The window must end lost, as the model says. The run fails on the patch
       without that change.
   * - E3
     - After the host clears an enable, a stale ready bit or a walker result in flight could let the context
       run from its old word once it is rewritten and enabled again. Present in release 1.0.
     - high
     - None needed in the RTL, which already masks the ready bits with the enables, sets a bit from the walker
       only for an enabled context, and discards walker results in flight when the word is committed. The
       specification now says so (Scheduling).
     - ``registers`` run: a finger cleared, rewritten and run from its new word; ``backpressure`` run: a lost
       finger rewritten and run again. No run puts a walker result in flight across the clear.
   * - E4
     - A running context that is picked again and then lost while it runs could have its next visit started
       from a word that was never written back. Present in release 1.0.
     - medium
     - None needed in the RTL for the cases read: the abort cancels the lost visit's remaining reads, and a
       next visit of the same context in the slot that takes its word from the lost visit is dropped. The
       specification now says so (Readiness and loss). A next visit whose reads have begun is not dropped
       (open weaknesses below).
     - ``backpressure`` run: a lone finger picked again while it runs and lost while held in mid-visit, its
       word kept as before the lost visit
   * - E5
     - In the first 1,024 chips after a core reset the buffer still holds chips from before the reset, and a
       position before chip 0 reads as ready on them. Present in release 1.0.
     - high, narrow
     - Host rule in the specification and the interface: after a core reset only positions at or after chip 0
       are armed (chip 1 for a finger with an early tap at phase 0 or 1).
     - No run arms a position before chip 0. The ``resets`` run arms its contexts after the core reset on
       chips written since it.
   * - E6
     - The proposal stated the limit for the anchor of a window. It applies to each visit's position, the
       anchor plus ``2 * LANES * g`` phases for group ``g``.
     - low
     - Specification text (Readiness and loss).
     - ``ahead`` run: a window with its groups on both sides of chip 0
   * - E7
     - A worked example of the proposal was wrong. With ``W = 4,090`` a context at chip 5 has ``d = 4,085``,
       which is 11 chips ahead.
     - low
     - Corrected examples in the specification (Readiness and loss).
     - ``ahead`` run at a write pointer of 4,090
   * - E8
     - The proposal did not say whether the walker runs during holds, or how late a ready bit can be.
     - low
     - Specification text (Scheduling): the walker runs during holds, and a sweep over 256 contexts takes at
       most about 272 cycles with the store otherwise idle, counted from the RTL.
     - ``ahead`` run: contexts armed ahead at the start of a hold and 500 chips into it wait through it and run
       afterwards. No run measures the sweep.

Cases worked through
~~~~~~~~~~~~~~~~~~~~

The following cases were also worked through the scheduler's RTL of release 1.1. Each entry says what the
RTL does and which testbench run covers it.

* The walker and the prefetch of a waiting context. The walker reads a context that is enabled, has no ready
  bit and is not in the pick, check, slot, read, despread or write-back stage. Three cycles after the read it
  sets the ready bit when the distance is at least ``L + 9`` and the two top bits of the distance are not
  both set. It drops the result when the word was written or the context picked after the read, or when the
  context is disabled or busy by then. A waiting context has no ready bit, so it is never a candidate and
  never prefetched. The ahead test sits in the walker alone, and the check after a prefetch tests only
  ``d > 1016``. Covered by the ``ahead`` run, in which contexts waiting ahead stay enabled, not lost and not
  busy, and a finger one chip ahead still waits at ``d = L + 8`` and runs at ``L + 9``.
* A context that becomes ready while it is prefetched. From the pick until its visit starts, a context counts
  as busy: the walker skips it, and a walker result in flight for it is dropped. Its ready bit is cleared one
  cycle after the pick. At the start of its visit the bit is set again from the word after the visit and the
  write pointer. A deferred window keeps its bit without a distance test and is checked again at its next
  pick. Covered by the ``wcdma_fingers`` run (lone and paired lagging fingers picked while they run), the
  ``mixed`` run and the ``search`` run (windows deferred behind a busy report engine).
* The five-cycle switch with waiting contexts in the round robin. The pick searches only candidates (enabled,
  ready and not waiting for a report), by groups of 16, so waiting contexts cost it no cycle, whatever their
  distance. The walker gets the store only in cycles that the prefetch, the write-back and the host leave
  free, so it never delays a prefetch. Covered by the ``mixed`` run, in which 200 fingers wait behind the
  write pointer among 16 lagging fingers and every switch takes five cycles. No run measures the switch with
  contexts waiting ahead, which differ only in a distance that the pick does not see. The scheduler's switch
  assertion is active in the ``ahead`` run.
* A running visit's loss check. The read side and the despread side compare the distance of the visit in
  flight with 1,016 in every cycle, as in release 1.0. A running visit starts at ``d >= L + 9`` and its
  distance only grows, so it is lost at 1,017 long before it could reach the ahead range. The abort and what
  it cancels are as in E4. Covered by the ``backpressure`` run (visits lost while held in mid-visit) and the
  ``ahead`` run (a held finger lost by its distance while contexts wait ahead).
* A hold of more than 1,024 chips with waiting contexts. The scheduler counts the chips written while the
  array is held. At 1,024 it marks every enabled context lost, waiting ones included, clears every ready bit
  and restarts the pick. The held visit is lost by its distance no more than 944 chips into the hold, and its
  abort ends the hold. In the ``ahead`` run the symbol stream stops for 1,060 chips, the hold ends before
  1,024 chips, and the contexts that wait ahead stay armed and run once the stream is released. No run
  reaches the 1,024-chip rule.
* The position arithmetic at the wrap. Every distance is the 12-bit difference of the write pointer and the
  chip count of the position, so it is taken modulo 4,096 by construction, and a group position is added in
  the same width. Covered by the ``ahead`` run, which stops the write pointer at 4,090, arms fingers and
  windows at chips 4,093 to 5, one window with its groups on both sides of chip 0, and takes the split again
  at chips 1,018 and 1,019.

Open weaknesses
~~~~~~~~~~~~~~~

These were found by testbench work and by reading the RTL, and are not fixed in release 1.1. The first four
are present in release 1.0 as well. Release 1.2 closes all five (Release 1.2 review).

* The rule that a hold of more than 1,024 chips marks every enabled context lost can never apply. A held
  visit is lost by its distance at most 944 chips into the hold, and the hold ends with it. Closed by 1.2:
  the statement was wrong, since a hold on the last symbols of an ended visit has no visit to lose (F5).
* A ready context that is not picked for more than 4,096 chips, behind a chain of held visits, runs on
  overwritten chips, because the pick tests only ``d > 1016`` and a ready bit is cleared only by a pick, a
  cleared enable or the hold rule. Reading the RTL, the same applies to a window that waits for its report
  with its ready bit set until its distance passes 4,095, which the ``report_wait`` run, at about 2,600
  chips, does not reach. Closed by 1.2 (F3).
* Two fingers with SF 4 that take turns gave symbols rotated by ``-j`` in a testbench experiment. This is not
  diagnosed, and no run in the bench list covers it. Closed by 1.2 (F1).
* A lone finger that is picked again while it runs, with the array held in its visit's last despread cycle
  after the reads of its next visit have begun, and then lost while held: the abort cancels neither that next
  visit nor its reads, and the next visit takes its code state from a write-back register that the lost visit
  never loaded. In a testbench experiment outside the bench list (a finger of one to three SF 4 lanes 900
  chips behind, the symbol stream stopped 0 to 40 cycles after its first visit), 11 of 123 trials hit this
  case on the 1.1 RTL, and three of those settings hit it on the 1.0 RTL as well. Each of them stopped on the
  scheduler's switch assertion (a switch of one cycle). In one of them, with the assertion turned into a
  message, 16 symbols of the lost finger came out with wrong values. Closed by 1.2 (F2).
* When a visit starts, the scheduler sets the context's ready bit from its own test of the distance, which has
  no ahead test. Reading the RTL, this can matter only for a window word committed at dwell 1 or later close
  to the write pointer. No run covers it, and it was not tried in a testbench experiment. Closed by 1.2 (F6).

Release 1.2 review
------------------

Release 1.2 fixes the faults that release 1.1 listed as open, as a second ECO on the 1.1 layout
(``eco/faults.patch``). Each fault was first reproduced by a deterministic testbench scenario that fails on
release 1.1, then fixed, and its scenario passes on 1.2. The proposed fixes were reviewed before the patch was
final, against the requirements, the specification's sections on readiness and loss, scheduling and holds,
the release 1.1 review and the fixes' own notes. The reviewer read the scheduler's RTL with all fixes in
full and ran directed scenarios of its own in a copy of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Two fingers with SF 4 lanes that take turns. A context picked again while its own visit runs or writes
       back takes its next word from the write-back register. If another context's visit has begun its reads
       at that pick, that visit's run end overwrites the register first, and the picked finger runs on the
       other finger's code state and writes it back. Wrong symbols, not a rotation by ``-j``. Present in
       releases 1.0 and 1.1, at SF 4 with two or three lanes a finger and SF 8 with three.
     - high
     - The pick waits in its fetch state until the running context's write-back, and then reads the word from
       the store, whenever another context is already reading. A lone finger's next visit still comes from
       the write-back register.
     - ``wcdma_fingers``: two lagging fingers of two SF 4 lanes on one antenna, and of three on both antennas,
       taking turns (450 and 626 errors on 1.1)
   * - F2
     - A lone finger lost while held after the reads of its next visit began. The abort cancelled neither the
       next visit nor its reads, and the next visit took a code state that was never loaded. Reading the RTL
       found two more holes of the kind: a next visit in check stage 2 in the abort cycle entered the slot, and
       a run abort and a read abort of different contexts in one cycle reported only the first loss.
     - high
     - Every read of the aborted context is cancelled and its report reservation released. A check whose
       context is aborted in that cycle does not enter the slot. A read abort waits one cycle behind a run
       abort, so that both are reported.
     - ``backpressure``: a lone finger of three SF 4 lanes stopped 35 cycles after its first symbol and one of
       two lanes stopped after 22, switch assertion active (assertion failure on 1.1); two fingers of two SF 4
       lanes at one chip on both antennas, both lost while held, the second three cycles after the first. No
       run has the read abort in the cycle after a run abort (reached in an experiment outside the list) or a
       check in stage 2 in the abort cycle (not reached).
   * - F3
     - A ready context not picked for more than 4,096 chips runs on overwritten chips, behind a chain of held
       visits or as a window that waits for its report. The pick's ``d > 1016`` test cannot see a distance
       that has come round.
     - high
     - The walker reads every enabled context that is not in flight, ready or not, and marks it lost at 1,017
       to 3,071 chips. A window behind its report is marked lost once the report engine is free. A sweep takes
       at most about 550 cycles, so every waiting context is tested several times in the lost range at any
       chip rate (specification, Scheduling).
     - ``backpressure``: ten held fingers in a chain, a ready finger behind them picked 4,730 chips behind
       (1,086 errors on 1.1). ``ahead``: a window behind its report for 4,696 chips. A check in the bench,
       apart from the model, that no finger symbol comes from chips more than 1,024 behind the write pointer
   * - F4
     - The switch assertion fired on correct behaviour: two fingers taking turns, the first lost in its last
       despread cycle while held after the second's reads began. The aborted visit had no run end, so the
       assertion timed the second finger's start against an earlier switch. Its message wrapped at 16 and read
       one cycle. The failures that the release 1.1 review counted as a switch of one cycle were of this kind
       or of F2.
     - high (a false failure that stops a run)
     - An aborted visit and the hold limit clear the assertion's back-to-back flag. Both signals feed only the
       assertion, so no gate changes.
     - ``backpressure``: two fingers of one SF 4 lane on both antennas taking turns, the first lost while held
       in its last despread cycle after the second's reads began (stop of 39 cycles). The second runs on with
       its symbols checked. The assertion stops this scenario on the scheduler without the fix.
   * - F5
     - The release 1.1 review said that the hold limit can never apply. It does apply to a hold on the last
       symbols of a visit that has already ended, which has no visit to lose. On 1.1 it acts in the
       ``backpressure`` run at a write pointer of 2,707. No run told it from a loss by distance.
     - medium
     - The rule stays: it is what bounds the wait of the checked context in the slot, which the walker skips.
       Specification and interface state its case.
     - ``backpressure``: a finger armed 1,000 chips ahead when the long hold is first seen must read enabled at
       990 chips of hold and lost and disabled after 1,064, about 70 chips behind (passes on 1.1 and 1.2)
   * - F6
     - The ready bit set at visit start had no ahead test. A window at dwell 1 or later whose next surviving
       group lies ahead of the write pointer read as ready and was marked lost at its next pick.
     - medium
     - The walker's ahead test joins the ready bit set at visit start.
     - ``ahead``: a window committed at dwell 1 with group 0 93 chips behind and group 40 147 chips ahead must
       stay enabled and name group 40 as its next visit
   * - F7
     - ``ID`` reads version 1 in releases 1.0 and 1.1, so software cannot tell which release it runs on.
     - low
     - ``ID`` reads version 2 in release 1.2. The interface gives the value of each release.
     - ``registers``, and the power-on check of every run (``+id_version``, 2 by default)
   * - F8
     - The interface said that a context 1,017 to 3,071 chips behind is lost within a sweep of the walker and
       one pick. A context checked and waiting in the slot is tested only when its reads start, so during a
       hold on the last symbols it reads lost only when the hold ends or at the hold limit.
     - low
     - Interface and specification text.
     - No run reads the lost flag of a context in the slot during such a hold.
   * - F9
     - The fixes' note bounded the slot's wait at about 2,200 chips. Stops shorter than the limit that follow
       each other can keep it there for about 944 + 1,023 chips, a distance of about 3,000, still below 3,072.
     - low
     - Specification text. The read side's test catches the context.
     - No run.
   * - F10
     - A deferred check whose context is aborted in the same cycle sets its ready bit, which the cleared enable
       masks one cycle later. Harmless, but unlike the path into the slot.
     - note
     - None, to keep the patch small.
     - No run.
   * - F11
     - The walker now reads ready contexts too, so the context store is read in nearly every free cycle while
       any context is enabled.
     - note
     - None. Power at the three loads is taken from the 1.2 layout and compared with the 40% target (runs
       record ``eco_faults``).
     - ``workload``, ``idle`` and ``quarter`` power runs of 1.2
   * - F12
     - A host ``ENABLE_SET`` in the cycle in which the engine marks the same context lost wins, and the loss is
       dropped. Present since release 1.0.
     - note
     - None in the RTL. In 1.2 the walker reports the context again within a sweep. Interface text.
     - No run.
   * - F13
     - The fixes of F2 and F3 rank four sources at the loss report and select the context after the choice,
       and the walker's late term, with a 256-to-1 enable select and the pick's encoder in it, then reached
       256 compares in the context table. The first ECO layout of 1.2 missed setup by 68.8 ps at SS on the
       table's entries and clock gates (runs record ``eco_faults``).
     - high (timing)
     - The table decodes each source on its own, applies its own enable to the walker's loss, and the walker
       matches the pick bit by bit. Every register keeps its next state; the table's clock gate also opens for
       a walker loss of a disabled context, which clocks no register.
     - A proof of the synthesized netlists before and after, registers paired by name; the twelve runs print
       the same lines. In synthesis the table's paths go from -184 ps to +7 ps.

Cases worked through
~~~~~~~~~~~~~~~~~~~~

* An abort in every stage of the next visit. A context not yet picked has its enable cleared in the cycle
  after the abort. A pick in its fetch state, the new wait included, reaches check stage 2 at least a cycle
  later and sees the enable clear. A check in stage 2 in the abort cycle is kept out of the slot (F2). A slot
  entry taken from the write-back register is dropped, as in 1.1; every slot entry of a context with a visit in
  flight is of that kind, because a store fetch needs the context out of flight. In the read side only read
  cycle 0 is possible while the aborted visit is in flight, and it is cancelled. Despread and write-back are
  not possible, because the next visit despreads only after the aborted visit's run end, after which that
  visit can no longer be aborted. Read from the RTL; the read-side case and the two aborts in consecutive
  cycles were also seen in directed scenarios.
* A hold that ends in the cycle of an abort. With the held visit at its last cycle, its run end and abort
  coincide, the write-back register loads but nothing is written back, the next visit's read is cancelled and
  no visit starts from the slot in that cycle. If the hold ends one cycle later, the abort comes with no run
  end, and another context's visit that already reads goes on, correctly (F4 was the assertion's fault here).
  A hold limit that meets the end of a hold clears everything, and every loss report is gated by it.
* Two fingers of one antenna and of different antennas taking turns. Antennas enter the scheduler only through
  the sample reads, and F1 and its fix are the same on both. The waiting pick counts as busy, so the walker
  skips its context, and it requests no store cycle while it waits. If the running visit is aborted during
  the wait, the stale word is checked with the enable clear. The wait ends at the write-back, at the abort or
  at the hold limit, none of which depends on the pick, so it cannot deadlock.
* The walker and the pick racing on a distance that crosses 1,016. A walker result is dropped when the pick
  chose the context after the walker read it, or when the context is busy. A walker loss clears the enable a
  cycle later, before any later choice. Both use the write pointer of their cycle and the distance only grows,
  so whichever sees the context first reports it, once. Across 4,095 only a context that waits ahead can
  pass, and it has no ready bit, because the walker, the visit start (F6) and the deferred window all exclude
  the ahead range, so the pick never sees it.
* The five-cycle switch. After F1's wait the fetch comes two cycles after the write-back and the slot is
  filled five cycles later, while the other finger's reads free the read side no earlier than 19 cycles after
  it. The new terms of F2 act only in an abort cycle. The walker stays last at the store and the check waits
  behind a walker loss only when its own context is lost. F6 changes one ready bit. The ``mixed`` and
  ``wcdma_fingers`` runs measure five-cycle switches on 1.2, and the assertion is active in every run.
* The walker's bound. A sweep is at most 256 reads and 16 group steps. The prefetch takes at most one store
  cycle in eight, the write-back one per visit of at least 16 cycles and the host one per handshake, so the
  walker gets at least three quarters of the store's cycles and a sweep covers well under a quarter of the
  2,055-chip lost range at one chip a cycle. Counted from the RTL; no run measures it.

Open weaknesses
~~~~~~~~~~~~~~~

* F13 is mended in the RTL. Whether the ECO layout then meets setup is in the runs record ``eco_faults``.
* F8 to F12 stand as described. The hold limit acts only on a hold on the last symbols, and the run that tests
  it has no context waiting in the slot during that hold.
* The margin of 128 symbol beats in the testbench's check of overwritten chips is an assumption, since the
  specification gives no depth for the symbol FIFO.
* Fingers that take turns are in the bench list at SF 4 only. SF 8, 16 and 256 were run in a testbench
  experiment outside the list (testbench notes).

Release 2.0 review
------------------

Release 2.0 takes the function of release 1.2 as its RTL and is implemented anew, with a new clock tree plan,
spare cells and an ``ID`` version held by tie cells. The plan was reviewed before it was final by a reviewer
who had no part in it and was given the requirements, the specification's floorplan, clocking, test and size
sections, the integration notes' clock, budget and test sections, and the 2.0 plan. The reviewer worked the
cases through by hand from the kit's Liberty tables and the platform's wire values, and built no layout.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The plan measured 1.2's insertion delay as 441 ps (unannotated timer, SS), where the integration notes
       give 424.1 ps. A top balanced to 424.1 ps at SS and 249.1 ps at FF sees every port move by the
       difference, up to 24 ps of its 410 ps and 510 ps budgets, and the plan gave no FF figure.
     - high
     - No padding at the root, which would cost the power that the tree saves. The integration notes give the
       2.0 insertion delays at SS, TT and FF from the views, and the change from 1.2, so that the top balances
       its tree to them. The port registers stay within the sign-off clocks item's bound of the mean.
     - Sign-off clocks item; ``rake_clock.txt`` of the views; integration notes, Clocks
   * - P2
     - Spare flops and clock gates have their clock pins tied. Their data pins could read as unconstrained
       endpoints in CI's placed-design check, and 111 sequential cells with no RTL counterpart could stop
       the equivalence checks.
     - high
     - None needed. CI's placed-design check passed for both modes on a 2.0 placement with spares, the
       equivalence check proved that placed netlist equal to the RTL, and the sign-off structure, equiv and
       placement items passed on the first 2.0 layout with spares. The spare flops are no sink of any clock
       and drive nothing.
     - CI ``ci-flow`` and ``equivalence``; sign-off structure, equiv, constrained and placement items
   * - P3
     - Sizing gates by their sink count, not their load: an ICGx3 reaches 60 ps of clock-pin slew at TT at
       about 19 fF, so 24 sinks over 100 um of wire would miss the sign-off limit, and an SRAM gate without a
       buffer would drive 25 fF.
     - high
     - The tree builder still puts buffers behind a gate whose load needs them, and every SRAM gate keeps one
       (tree report). The tree's worst register clock-pin slew is 55.7 ps at SS on placement wires, so at TT
       it stays below the 60 ps limit.
     - Sign-off clocks item (slew at TT); the tree stage's report
   * - P4
     - Larger gates and 34 ps of skew at placement, against 22.5 ps with the 1.0 settings, could need up to one
       more hold cell on each of the 2,800 paths across gates and on the scan shift paths.
     - medium
     - None needed: the first 2.0 layout with the new tree has 3,668 hold cells against 3,814 with the 1.0
       tree settings and 3,962 in release 1.2.
     - ``reports/hold_cells.txt``; sign-off slack item at FF
   * - P5
     - A threshold swap by data slack would take in the clock tree's buffers, whose pins have no data slack,
       and move the insertion delay by up to 130 ps at SS.
     - medium
     - The recovery leaves every cell with a pin on a clock net, every clock gate, the tie cells and every
       dont_touch cell alone. The final clock report of the layout with the recovery matches that of the
       same flow without it (``rel20_recovery`` against ``rel20_tree``) to 0.1 ps.
     - ``reports/6_final_summary.txt`` clock lines of both runs (runs record ``power_recovery``)
   * - P6
     - The plan holds IR drop to the specification's 2.5% a rail, while a chip top shares that limit between
       its levels. The block needs a share of its own.
     - medium
     - The integration notes give the block's drop at the specification's SRAM figures and leave 1.5% of a
       rail to the block, 1.0% to the top.
     - Sign-off ir item; ``make ir``
   * - P7
     - The idle breakdown of 1.2 (leakage 1.18, trunk 0.53 and ungated flops 0.245 mW) leaves 0.46 mW of the
       2.418 mW unattributed, and the walker reads ready contexts in free cycles.
     - low
     - Idle is taken by group and by unit in the runs record, and the idle run arms no context, so the walker
       finds none enabled. Idle meets its goal with margin without an RTL change.
     - Power check, idle window; runs record ``power_recovery``
   * - P8
     - Groups on a 32.72 um pitch land on rows of both orientations, so cells of fixed orientation would stand
       on flipped rails in half the grid rows.
     - low
     - None needed: each spare takes its row's orientation, and the placement check passes.
     - Placement check of stage 3_3; sign-off placement item

Cases worked through without a fault: clock gate enable setup with larger gates (ENA setup 68.6 to 69.1 ps
against 65.2 ps at SS), spare-cell density (utilization from 53.0% to 53.4%), spare leakage (about 3 uW at
SS) and IR drop, antennas on the spares' short tie nets, the gated-flop share with spare flops counted
(97.98%), the SLVT share under the threshold recovery, and the ``ID`` tie cells against synthesis,
equivalence and mutants.

The review of release 1.2 noted the standard cells packed south of the SRAM row and empty rows in the
north-west corner of its layout. Release 2.0 keeps the macro placement. The spare-cell grid places groups in
those rows, as everywhere else, and the clock tree does not use them.
