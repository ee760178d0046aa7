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
