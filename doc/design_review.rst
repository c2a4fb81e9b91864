Design review
=============

The plan was reviewed before design work by working concrete cases through it.
Each finding below was checked against the plan, and the plan was changed as
stated. A second set of cases (S1 to S4) was worked through the plan later, and
each was settled in the specification and given a test.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A stream of one-candidate 8x8 CUs, each with a whole 72 x 85 window: 510 fill beats against 108 cycles of passes, so 42.5 cycles a subblock.
     - high
     - The header gives the window's width in groups and height in rows, and a fill carries only that many words (63 for an 8x8 CU with 4 samples of spread).
     - bench run ``test=workload`` (figure ``subblock_cycles`` over the whole stream)
   * - R2
     - Back-to-back 8x8 CUs with a new lambda in the next header: one lambda register changed while the previous CU was still being costed.
     - high
     - Lambda travels in the CU header with each pass to the cost compare.
     - bench run ``test=lambda``
   * - R3
     - Two lambda writes over the ring, then a ring reset alone: a toggle crossing returned to a value the core had already seen.
     - high
     - Lambda no longer crosses. The remaining crossings are four-phase handshakes in which each side waits for the other's level.
     - bench runs ``test=ring_reset`` and ``test=core_reset_handshake``
   * - R4
     - A 64x64 CU with a zoom of 80/16 sample across its width: a 72-sample window left 3 samples of spread, and clamping was certain.
     - medium
     - Diagonal banking allows any width up to 7 groups. Each result has a clamp flag, and a ring count records clamped candidates.
     - bench run ``test=edges`` (clamps at each edge and corner, checked against the model)
   * - R5
     - A core reset after beat 200 of a window fill: every later window stayed 201 words off, and a reset in mid read-out left the vector port with nothing to resynchronize on.
     - medium
     - The first beat of every fill is marked, and after a core reset fill beats are dropped until a marked beat. The last vector beat of a CU is marked.
     - bench run ``test=core_reset``
   * - R6
     - mvx = 131071 rounded to 1/4 gives 131072, which is -131072 in 18 bits.
     - low
     - Rounded vectors and MVDs wrap to 18 bits, in the specification and the model.
     - model unit tests, bench run ``test=edges``
   * - R7
     - A filter stage sized to 690 ps of logic missed by about 45 ps once scan flip-flops, OCV and gated-clock skew were counted.
     - medium
     - The stage budget is about 640 ps of logic, with a fourth filter stage allowed within the latency budget.
     - placed timing at the slow corner (``runs/``), then sign-off slack in both modes
   * - R8
     - Small CUs: the next original could be written only after the last original read, costing 3 to 6 cycles at each CU boundary.
     - medium
     - The next original is written behind the reads of the last pass, word by word, in the idle cycles of each bank.
     - bench run ``test=workload``
   * - R9
     - ``COLUMNS`` = 3 left output column 3's vertical filter, residual and Hadamard registers without a slice.
     - low
     - At 3 columns output column 3 uses column 2's idle cycles and slice.
     - the bench and a synthesis with ``COLUMNS`` = 3
   * - R10
     - M6 and M8 are both horizontal, so most M8 straps had no via down to the cells.
     - low
     - M8 straps lie over M6 straps at a common pitch, with the via stacks landing on M7 between reserved tracks.
     - sign-off grid and drop checks, and the floorplan check of the M7 reservation
   * - S1
     - After a core reset, the next marked original beat belongs to an older CU than the next header, so every later CU is costed against another CU's original.
     - high
     - The CU header and the first beat of each fill carry a 4-bit CU tag. After a core reset, candidates are dropped until a header, and fill beats until a marked beat whose tag matches an accepted header.
     - bench run ``test=core_reset`` (reset with an original held at its port while the window has been taken)
   * - S2
     - One-candidate CUs alternating between 64x64 (511-word window) and 8x8: the large window cannot be filled during 108 cycles of passes, so the rate falls to 9.5 cycles a subblock.
     - medium
     - None in the design, since a window can only be filled while the previous CU runs. The interface description states that the nine-cycle rate needs each fill to fit within the previous CU's last candidate.
     - bench run ``test=workload``, whose order obeys the rule
   * - S3
     - A 64x64 CU's 256-beat vector read-out holds one vector memory while the next 8x8 CU needs both, so its third pass waits over 200 cycles.
     - medium
     - Vector memories are allocated in areas of 128 words. A read-out starts when the CU's last result is first presented, and an area under read-out is open, in the cycle after a vector beat has transferred, to a pass that finds no free area (for a CU of 256 subblocks, a memory whose two areas are each free or under read-out), whose writes wait only for the words that the read-out has still to read. The vector queue holds twelve entries, enough for a 64x64 CU's first pass that waits for a memory until the read-out ends, because two 8x8 CUs behind it hold best areas in both memories. A read-out starts only once the pass that it reads has written its last vector.
     - bench runs ``area_reuse`` (a 64x64 CU followed by an 8x8 and a 64x64 CU, by two 8x8 CUs, and by two 8x8 CUs, a 64x64 and an 8x8 CU, with each result's spacing and the stall count checked; ``+area_reuse`` on ``sizes`` at four and three columns in every grade), ``+full_queue`` on ``sizes`` (a 64x8 CU's read-out slowed to one beat in 20 subblock periods, so that the 64x64 pass behind it is placed in its area and fills the vector queue on the words not yet read) and ``result_hold`` (each CU's last result held until its vectors have arrived; ``+result_hold`` on ``backpressure``), ``+late_vectors`` on ``readout_reset`` (a pass placed behind a held read-out, decided with vectors still queued, so that its CU's read-out must wait for its last write), and the proofs ``store_readout`` and ``store_readout_deep`` (``make formal-store``): no write replaces a word the read-out has still to read, and every word read is the one its CU's best pass wrote
   * - S4
     - A core reset shorter than a ring cycle during a count snapshot: the ring never sees the request fall and captures a mixture of old and new bits.
     - medium
     - The held snapshot is not reset, and after a core reset the core keeps its request low and its data unchanged for 64 core cycles, then waits for the acknowledge to be low.
     - bench run ``test=core_reset_handshake``

Found sound in the same review: the macro areas (9,832 um2) and the 214 x 143
um outline at 52%; pins per edge against the edge lengths; the memory depths;
the SRAM read path (218 ps with the 10% typical-only derate, about 530 ps with
the shifter); the latency counts; one
access a cycle on every single-port memory in steady state; the H.266 shifts for
10-bit video and the separable filter at integer phases; the width of the
result beat; room for the bit-sliced register stacks; hold buffers in the pin
channels; the memories' share of static drop.

The review also accepted the plan's vector queue of about three entries. The
design has twelve. A pass's vectors wait in the queue until the pass has an
area and its words may be written, and job issue stalls while the
queue is full, so the depth sets how long that wait may last before a stall
cycle. The specification derives the depth from the longest such wait (section
"Subblock vectors"). The queue fills to its last entry before it stalls job
issue, and a proof over the pass sequencer and the vector store (``make
formal-queue``) shows that it never overflows.

Release 1.3
-----------

The two changes of release 1.3 that touch the architecture, the clock gate in
front of each memory and the budget of the ``scan_en`` tree, were reviewed in
the same way before the release layouts were built.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - T1
     - The memory model gives an unknown word after an edge without a read or write, so that no reader can rely on the word holding. With the gate, each memory sees such an edge only five times in the workload (before reset), so a reader that takes the original one cycle late passes three bench runs where the ungated design fails all twelve.
     - medium
     - Not in release 1.3, whose sign-off bench keeps the gated memories: the memory models are the locked bench's. After the release, a project check runs every bench run with each memory's clock taken from the ungated clock (the wrappers copied with that one change), so the models make the word unknown after every idle edge again. It fails that late reader in all twelve runs, and the RTL of release 1.3 passes all twelve at four columns and at three. Every reader takes its word in the cycle after the read (found sound below).
     - ``make memory-idle``, in CI
   * - T2
     - The integration notes said that a memory's clock pin sees the registers' arrival plus one gate, and the gate had the x4 drive for the memory's 25 fF. The tree builder puts a buffer behind each gate, so the memory pin is balanced with the registers and the gate drives only that buffer.
     - low
     - The x4 swap is dropped and the notes describe the gate and its buffer.
     - ``runs/22-release.rst`` (arrivals at the gates and memories)
   * - T3
     - The ``ring_clk`` side of the ``scan_en`` budget was two ring cycles (20 ns), so a layout that needed 1,857.1 ps on ``ring_clk`` at 1.3 GHz passed, although ``scan_en`` is one port with one budget.
     - medium
     - The budget is two core cycles before a capture edge of either clock, in the layout constraints and in the check.
     - ``make scan-enable-budget``, seen to fail on that layout
   * - T4
     - With the clock running at speed, a flip-flop whose ``SE`` pin is reached 1,221.6 ps after ``scan_en`` changes sees its next edge at 1,078.2 ps with the old value while others already see the new one, so the pattern is corrupted. The notes did not say that no edge may come while ``scan_en`` settles.
     - medium
     - The integration notes state the test controller's part: ``scan_en`` changes after the last edge that must see its old value, and no edge of either clock comes until it has settled.
     - ``doc/integration.rst``, section "Scan"
   * - T5
     - The budget's hold side was worded as ``scan_en`` held 8 ps past the edge, while the constraints and the check let it change as early as 8 ps before the last edge that must see its old value.
     - low
     - Reworded everywhere as the constraints and the check have it.
     - ``make scan-enable-budget`` (fails under 8 ps, seen on release 1.2's layout)
   * - T6
     - The check's reference arrivals differ from those in the delivered constraints on the same layout by 3.2 to 27.2 ps, although both name the same registers.
     - low
     - None to the check. The cause, found after the release: the delivered constraints leave out the driving cells, as the timing views do, so their clock ports switch with an ideal edge, while the check reads the project's constraints, whose ``BUFx4`` driver on every input gives each clock port a real slew. Read without the driving cells, the check's session gives the delivered reference arrivals to 0.01 ps on the release layout of the 1.188 GHz grade, and the settling figures of both release layouts fall by 8.3 to 13.6 ps and the margins at FF by 1.8 to 3.6 ps, all inside the budget. The check keeps the project's constraints, as sign-off reads them; the budget has 20 ps to spare in the flow, and the release layouts stay hundreds of picoseconds inside it. From release 1.4 the delivered constraints state the driving cells and loads that sign-off reads, so their reference arrivals are the check's (``runs/23-delivered-sdc.rst``).
     - the integration notes, section "Scan"; ``make check-sdc``, which requires the driving cells
   * - T7
     - The cells barred from use and the tool settings were hashed only by the floorplan stage, whose output does not depend on them, so a change there reran no later stage that reads them.
     - low
     - Every stage from global placement to the ECO hashes them.
     - the stage stamps in the Makefile
   * - T8
     - The ECO's hold repair inserted 210 fractional-drive hold buffers (``HB1xp67``, ``HB2xp67``) that every other stage bars, because its session never read the list of barred cells.
     - low
     - The ECO reads the list.
     - ``runs/22-release.rst`` (cell kinds of the release layouts)

Found sound in the same review: every reader of a memory takes its word in the
cycle after the read, so none relies on a word held through an idle cycle; the
bench, gate-level and four-state runs pass with the gates, the resets included;
the gate's enable meets its setup at SS (111.2 ps worst at 1.188 GHz) and hold
at FF (93.4 ps); the multicycle path of two cycles checks setup at the second
edge and hold at the first; sign-off's equivalence check matches every memory
input and register clock; and the stage stamps now rerun every stage that
reads the layout constraints.

Release 1.5
-----------

The 1.5 GHz grade's change to the plan (specification, "Speed grades") was
reviewed against the requirements and the specification alone, before its
first layout. Each finding below was worked as a concrete case; the table
gives what changed and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - The vector and result outputs (380 and 340 ps budgets) seemed to leave 3.6 and 43.6 ps at 666.6 ps once the clock's insertion delay to a gated beat register (145 ps) is charged to the launch.
     - high, as reported
     - None to the plan: the port budgets count from the mean clock arrival at the port registers (interface description), so the insertion delay is not charged, only the port registers' skew. The outputs that did fail on the grade's first layout were three scan chain ends and ``ref_fill_ready`` from the port reset register (-60.6 and -32.9 ps after the tree), which the layout's repair closes.
     - sign-off ``slack`` (port budgets); ``runs/27-grade-1500-start.rst``
   * - G2
     - A port register gated by ``valid & ready`` puts the 420 ps reference fill input back on a clock-gate enable, with 23.6 ps left.
     - medium
     - Every port register's gate opens on registered state (its own registered ready or a waiting beat), and the handshake selects hold or load in the D. A project check fails any path from a handshake or fill input to a gate enable.
     - ``make check-gate-enables`` (fails on run 27's layout, 11 of 139 enables)
   * - G3
     - With ``vector_ready`` off the memory's enable, a read in flight would overwrite the word behind a stalled beat, or reads would halve the read-out rate.
     - medium
     - None needed: the read-out already holds three waiting entries between the vector memories and the beat register, and reads issue on the registered count of beats held and in flight. Only the beat register's D takes ``vector_ready``, so the read-out's structure and rate are those of the other grades.
     - bench ``test=backpressure``; ``make formal-queue`` (``store_drain_deep``, ``store_memory_deep``)
   * - G4
     - A fill beat held in a port register while ready stays high lets the next fill's marked first beat in after the last beat, to wait there for a window, and a core reset in that wait drops it.
     - medium
     - The reference fill's ready falls in the cycle after every beat that can be the fill's last (exact once the first beat is known, guessed for a one-word fill, which reopens a cycle later). The original port's ready stays low while a taken beat is compared. Both rules are in the interface description, section "Fill sizes".
     - ``make formal-queue`` (``word_last_deep``, ``word_last_deep_columns3``, ``word_last_cover_deep``); bench ``test=core_reset``, ``test=reset_sweep`` at 666.6 ps, and ``test=backpressure +fills`` (one-word windows with dropped beats, the reopen check)
   * - G5
     - 64 quiet cycles after a core reset last 42.7 ns at 1.5 GHz (49.2 ns at 1.3 GHz), less than the five ring cycles that the specification claimed, so the core need not act at the 68th edge.
     - medium
     - The specification states the grades' times and that the core then acts at the 68th edge or at the first later edge at which it sees the acknowledge low; no transfer is lost, since each side waits for the other's level. The count stays 64: a trial with 80 failed the bench, whose first snapshot after a reset may hold at most 63 stall cycles.
     - bench ``test=core_reset_handshake +clear_event`` and ``test=ring_reset`` at 666.6 ps
   * - G6
     - A pass's cost arrives three cycles later, so more subblock vectors wait in the vector queue and job issue might stall.
     - medium
     - None needed: the queue holds twelve entries and stalls issue only when all twelve are full, where the case needs four. The interval stays 9.000 and 12.000 cycles.
     - bench ``test=workload`` (``subblock_cycles``); ``make formal-queue`` (``prove_deep_columns4``, ``prove_deep_columns3``)
   * - G7
     - The grade's added registers and sizing fill the 1.188 GHz core beyond the 52% starting utilization.
     - low
     - The grade keeps the die as a drop-in. Its starting utilization is stated as 54% (53.9% measured) in its settings and held by the floorplan check.
     - ``make check-floorplan GRADE=1500``
   * - G8
     - The supply grid was not rechecked for 1.5 GHz currents and the scaled memory power.
     - low
     - The grade's sign-off runs the static drop with its own workload and the memories' power scaled to 1.5 GHz (3.79 and 2.53 mW) from its locked limits.
     - sign-off ``ir`` of ``ame_1500``
   * - G9
     - The requirements say that the 150-cycle bound rules out extra stages.
     - low
     - None: the bound rules out stages beyond it. The grade adds three cycles and bounds an 8x8 candidate at 145 of 150 cycles (181 of 190), and the bench measures 136 (174).
     - bench ``test=latency``; ``make bench-columns3 GRADE=1500``
