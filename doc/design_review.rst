Purslane-URE design review
==========================

The architecture was reviewed before any design work by reviewers who had no
part in it and worked from the requirements and the architecture alone. They
worked concrete cases through it step by step and recomputed its budgets.
The cases took in the floorplan's areas and pin counts, the timing budgets
across the boundaries and corners, the clock and power plans and the
design's own hazards. Only faults that could be shown with a failing case
were recorded. That review gave R1 to R12, and a second reading of the
revised architecture gave R13 to R17. Every fault is fixed in the
specification and the interface document as they stand.

The last column names the model, testbench run or script that shows each
fix. Testbench runs are those of ``tests/ure_tb.sv``. Every named run and
model passes on the current design. Results are recorded in ``runs/``. R18 was found later, while
the protocol models were written, and was put through the same review.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - shown by
   * - R1
     - One session at full rate, with every descriptor reading its counter
       from the SRAM. D0 commits at edge 12 and writes at edge 14, but D5
       reads at edge 13 and gets the count without D0. D0's bytes are lost,
       one update in five at every level. D4's read data and D0's forwarded
       result also land on one edge with no priority.
     - critical
     - At intake each entry links to the youngest older entry with the same
       index at each level and then never uses its own SRAM read there. It
       takes the predecessor's result from the commit bus or the write
       register, and the predecessor stays until its write.
     - pipeline model, ``same_index`` (one flow, rating group and session at
       full rate, and the same index 4, 5 and 6 descriptors apart)
   * - R2
     - Partitions 0 and 1 both request bank 0 at edge 6. Partition 1 loses,
       and its next request, to bank 2, overwrites the waiting one, so that
       entry never gets a verdict and stream 1 stops. Queuing the loser
       instead brings two responses to partition 1 on one edge over one link
       with no ready. Random slices fall in four different banks in only 9%
       of slots.
     - critical
     - Each partition has two request credits, the crossbar holds up to two
       requests of each, and the gate stalls without a credit. Each bank has
       its own response lane into every partition, never refused.
     - messages model, ``contention``, ``random``
   * - R3
     - Threshold 10,000 bytes, session at 9,900. D1 (200 bytes) has its
       forwarded verdict back, but its commit waits behind an older one. D2
       (64 bytes) folds the committed count and the pending entries, misses
       D1, and is forwarded with 10,100 bytes counted before it.
     - major
     - The lowest count adds older uncommitted entries whose verdict came
       back forwarded, and the highest adds those still waiting.
     - pipeline model, ``threshold`` (this order, with the older commit held
       by bank contention)
   * - R4
     - Bytes at 0x0000_FFFF_FFC0. Software reads word 0, a 64-byte packet
       commits, software reads word 1 and assembles a count about 4 GiB too
       high. Each word read also drained all four streams for about 15
       cycles, so back-to-back reads cut the block to about 1.06 descriptors
       per cycle, and a held verdict link hung the AHB bus.
     - major
     - A read of word 0 takes the whole entry into a snapshot, and words 1
       to 3 return it. Reads take one free slot and drain nothing.
       Partition-level writes drain only the owning stream, and slice writes
       enter the bank's request stream.
     - ``ahb`` (reads across a 2^32-byte carry during traffic, throughput
       with reads running), ``backpressure``
   * - R5
     - Session at 1,000 bytes, descriptors A, B and C of 100 bytes, B's slice
       over. A commits 1,100. B is dropped but commits its base plus the
       increment (1,200), and C commits 1,300 instead of 1,200.
     - major
     - A dropped descriptor's result is its unchanged base, and it writes
       nothing.
     - ``threshold`` (these three descriptors, at each partition level)
   * - R6
     - A window of 6 lies inside the accepted range of 6 to 12. An entry
       serves one descriptor every 14 cycles, so 6 entries give 0.43 per
       stream and 1.71 per cycle for the block, against the target of 1.995.
     - major
     - The window is set between 8 and 12. Below 7 the rate is lost.
     - cell-count table in ``runs/`` for each window size tried,
       ``workload`` descriptors per cycle at the chosen size
   * - R7
     - The four slice banks have 552 SRAM inputs with a 50 ps hold
       requirement. At about five hold buffers each, they alone take 8% of
       the top's own cell area, against a budget of 10%.
     - major
     - SRAM clock pins hang on the register tree, and each SRAM's input
       registers sit beside its pins on the same leaf. Hold-buffer area is
       reported for each level after the tree and after routing.
     - The hold-buffer share script (``flow/scripts/hold_share.tcl``) runs
       after clock tree synthesis and after routing, with the hold cells of
       every mode counted together. After routing the share is 7.41% in the
       partition (run p9) and 5.65% in the top (run t8, after the routed
       database's ECO), and every hold buffer is RVT. The sign-off command's
       own count passes both levels.
   * - R8
     - Domains 1 to 3 each drive one partition clock pin, 390 um from the
       root for ``u_part3``. With 180 ps of wire and 250 to 300 ps inside the
       partition, its registers are clocked about 155 ps after the top's,
       beyond the 100 ps limit, because the tree builder balances each mux
       output alone.
     - major
     - Every domain is built to one target latency that counts the
       partitions' insertion delay from their timing views, and the shorter
       domains are padded. Skew is measured right after the tree.
     - In the top flow's clock report of run t8, the core skew across the
       hierarchy is 55.1 ps slow and 42.6 ps fast after the tree and
       51.5 ps and 34.8 ps after routing, with the phases within 98.2 ps of
       their offsets after the tree and 131.2 ps after routing. The
       project's ``scripts/clock_skew.tcl`` reads the
       routed hierarchy of run t8 flat with each partition's parasitics. It
       gives a core skew of 63.1 ps slow and 47.4 ps fast over 28,755
       flops, 26,080 of them inside the partitions, and puts each phase
       within 129.7 ps (slow) and 69.1 ps (fast) of its offset.
   * - R9
     - A fabric reset during a read drops the request. The next transfer
       raises it again before the core has finished the first, the core's
       acknowledge of the first ends the second with OKAY, and the second is
       never done. A core reset with the fabric running leaves a waiting
       transfer unanswered, with HREADYOUT low through the reset and the 260
       cycles of initialization.
     - critical
     - A request and busy handshake, with busy dropped only when the core is
       done and the request is low. After a fabric reset the slave waits for
       busy low, which release 1.1 replaces by a flush handshake (R19).
       ``core_rst_n`` is synchronized into the fabric domain and ends a
       waiting transfer with ERROR.
     - messages model with both resets, ``core_reset`` and ``fabric_reset``
       (each reset alone during AHB traffic, a transfer in the first
       cycle after it ends, and a one-edge fabric reset as a read is handed
       to a core clocked at 2.5 ns)
   * - R10
     - The two flops of the Johnson counter had no reset, so which phase
       pulsed first after ``scan_en`` fell depended on power-up. Captures
       across phases then depended on it, and a four-state simulation kept
       them unknown.
     - major
     - The counter is held cleared while ``test_mode`` is low, so phase 0
       always pulses first.
     - The four-state simulation of test-mode entry (``make xprop``) and
       the scan shift simulation (``make scan-shift``), which reads the
       routed netlists of both levels. The shift simulation raises
       ``test_mode`` and ``scan_en`` together, checks the order of the four
       phases and flushes every chain. In run t8, 8 of 8 partition chains
       and 40 of 40 block chains pass, with the phases in order, on the
       top's placed netlist in the release run and on its routed netlist
       in a run of its own on the same build.
   * - R11
     - Slice over threshold, session just below its own. A passes the gate
       and is dropped by its slice, B waits for A's verdict and C for B's, so
       the stream falls to one descriptor every 8 cycles for as long as the
       slice stays over.
     - major
     - Each partition keeps a small fully associative filter of slices
       reported over, and a descriptor to one of them is dropped at the gate.
       Every slice clear or threshold write empties all filters first.
     - ``threshold`` (rate of such a stream, and a slice clear during that
       traffic)
   * - R12
     - Threshold all ones, session at 0xFFFF_FFFF_FF00 with 1,024 bytes
       pending. A 48-bit highest count wraps to 0x300, below the threshold,
       and the next descriptor is forwarded although the count before it
       will have saturated.
     - major
     - The gate's prefix adder is 49 bits wide, and its carry out counts as
       over.
     - ``make unit``, which tests the fold alone. The review's case must
       carry out of 48 bits, and 40,000 random operand sets must equal the
       plain sum. No descriptor run can bring a session near saturation,
       since the count can only be cleared, so no testbench run tests it.
   * - R13
     - A slice is over and sits in partition 1's filter. Software clears the
       slice, and every filter is emptied. A response that the bank sent
       before the clear arrives afterwards with its over flag and puts the
       slice back into the filter, so stream 1 keeps dropping descriptors to
       a slice whose count is now zero.
     - critical
     - The filters stay empty and take no insertion until the bank has
       committed the operation and every earlier response has arrived
       (``mnt_filter_hold``).
     - messages model, ``threshold`` (slice clear with over responses still
       in flight)
   * - R14
     - A session clear stops intake and finds the window empty. A descriptor
       to that session, accepted at the pin one edge earlier, is not yet in
       the window. It reads the entry before the clear is written and later
       writes the old count plus its length over it, so the clear is lost.
     - major
     - After stopping intake, the partition waits until every descriptor it
       has given a ready for has reached the window, and then for an empty
       window.
     - pipeline model, ``ahb`` (a clear in the cycle a descriptor is
       accepted)
   * - R15
     - The tester had no view of the shift phases, so it could not time the
       scan ports against them. If ``scan_en`` fell between phase 1 and phase
       2, phases 2 and 3 captured in one period and phases 0 and 1 in the
       next, so the capture order was not 0, 1, 2, 3.
     - major
     - ``test_phase0_out`` forwards phase 0, and the scan ports are timed
       from it. ``scan_en`` may change only between a rising edge of phase 3
       and the next rising edge of phase 0, and timing allows only the first
       900 ps of that window (runs p9 and t8).
     - ``test_mode``, scan shift simulation, ``make scan-en-window``
   * - R16
     - Session at its threshold and slice over. A descriptor was dropped by
       the session, and bit 2 was set only if the filter happened to hold
       the slice, so one descriptor could get verdict bits 0b110 on one
       stream and 0b010 on another, which no reference model could predict.
     - minor
     - Bit 1 is computed at commit from the session's final base, and bit
       2 is 0 whenever bit 1 is 1.
     - ``threshold`` (session and slice both over, verdicts compared with
       the reference model)
   * - R17
     - One description staged threshold bits 31:0 and committed them with
       bits 47:32, while a read returns bits 15:0 in word 2 bits 31:16 and
       bits 47:16 in word 3. A threshold of 2^32 written the first way reads
       back as 65,536. A clear had no address.
     - major
     - Threshold writes go to word 2 and then word 3, in the read layout,
       with word 2 bits 15:0 ignored. A write to word 0 clears.
     - ``ahb``
   * - R18
     - Slice S is over and in partition 0's filter. Descriptor A of stream 0
       to S passed the gate earlier and waits in the crossbar behind other
       streams' requests to S's bank, and the younger B of stream 0 is
       dropped by the filter. Software clears S, and the clear takes the
       bank's next slot ahead of A, so A is forwarded with the cleared count
       while the younger B saw S over. No single position of the clear in
       stream 0's order explains both verdicts.
     - major
     - Three cycles after the filter hold rises, the crossbar tags every
       request waiting in its queues, and the clear takes its bank's slot
       only when no tagged request for that bank is left, at most 16 cycles
       later.
     - messages model (fault ``clear_order``), ``contention`` (slice-write
       order swept over 40 clear times from two reference points)

Release 1.1: fabric reset by handshake
--------------------------------------

The change that replaces the slave's timed settle after a fabric reset was
reviewed the same way before its patch was written, by reviewers who had no
part in it and worked from the requirements and the change's plan. They
worked the reset at every cycle of a read, a clear and a threshold write,
one-edge, long and back-to-back resets, the core reset with the fabric
reset, and core clocks much slower and much faster than the fabric clock.
A first proposal for R21 answered every reset with an ERROR response, and
its review gave R22 to R24. The revised proposal was read again and gave R25
to R29. R19 is the fault that the change mends. R20 was found both by the
first review, on a cycle model of the plan's rules, and by the message
model, and R21 by the new testbench on the released RTL. R30 holds in 1.0
and 1.1 alike and is written down here.

The testbench runs named here are those of the patched copy of the bench
(``eco/fabric_reset/bench.patch``), run on the patched sources. Every named
run and model passes on the 1.1 design, and ``make eco-bench-release`` shows
the released RTL failing the fabric_reset run.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - shown by
   * - R19
     - Core clock at 3.2, 3.5 or 4.5 ns. A read is cut by a fabric reset as
       it is handed to the core. The core takes it late, and its busy reaches
       the slave after the slave's four cycles of busy low have passed. The
       slave raises the next read, takes the cut read's busy for its own and
       ends the next read with the cut read's data.
     - critical
     - The slave settles by a flush handshake: the core acknowledges the
       flush only while idle and with the request sampled low at the same
       edge, and the slave requests again only after the acknowledge falls.
     - messages model (fault ``fabric_settle``), ``fabric_reset`` (sweep of
       0.5 to 10 ns), ``make eco-bench-release``
   * - R20
     - Core clock at 10 ns, three fabric resets. A second reset comes just
       after the slave drops its flush and raises a short new flush. The
       stale acknowledge ends it at once, the slave settles and raises read
       X, and the short flush then raises the acknowledge again. A third
       reset cuts X, the slave takes that acknowledge as its answer, and the
       core takes X with the fields of the next read, then that read again.
     - critical
     - A reset during the drop phase leaves that phase running, so the flush
       never rises again before the core has seen it fall.
     - messages model (fault ``handshake_reset``), ``fabric_reset``
       (three resets with a slow core)
   * - R21
     - A fabric reset of one edge. The master, reset by the pin, takes the
       next read at the first edge after the pin rises, while the slave's
       synchronized reset has not yet arrived. The reset then returns the
       slave to idle, and the read ends OKAY with 0. This happens at every
       core period, 0.943 ns included.
     - critical
     - The pin clears the slave's reset synchronizer at once, and the
       synchronized reset gates ``ahb_hreadyout``, so no address phase is
       taken from the pin's fall until the slave is out of reset.
     - ``fabric_reset`` (cycle sweep with one-edge resets, release timing of
       ``ahb_hreadyout``)
   * - R22
     - First proposal for R21, with ERROR after every reset. On a bus with
       another slave, an address phase can be taken between the two ERROR
       cycles and gets a one-cycle ERROR. On a single-slave bus, the data
       phase of an IDLE transfer gets wait states and ERROR.
     - major
     - ERROR only for an address phase taken while the slave is in reset
       (``cut_pending``, cleared by the pin). The slave then holds the data
       phase, which the interconnect routes to it, and answers with a
       two-cycle ERROR.
     - ``fabric_reset`` (address phases at edges N+1 and N+2 with another
       slave driving HREADY)
   * - R23
     - The plan described the reset synchronizer once as asserting at once
       and once as a plain two-flop synchronizer, and the edges of a
       one-edge reset differ between them.
     - minor
     - The interface document gives one synchronizer, cleared by the pin,
       and the edges of the release.
     - ``fabric_reset`` (release timing of ``ahb_hreadyout``)
   * - R24
     - A staging write whose data phase closes while the pin falls takes
       the master's reset-value write data.
     - minor
     - None needed: the staged bits are reset by the fabric reset, which now
       reaches every slave register by the second edge after the fall.
     - ``fabric_reset`` (staged threshold bits cleared by a fabric reset)
   * - R25
     - The plan left open what the slave drives in the cycle after its reset
       is released. If its ready register reset to 1, an address phase taken
       at edge N+2 on a bus with another slave would end OKAY with 0.
     - major
     - The ready register resets to 0. The interface document gives the
       edges: ``ahb_hreadyout`` rises at edge N+3, the first address phase
       is taken at N+4, and a cut data phase gets ERROR from N+3.
     - ``fabric_reset`` (release timing of ``ahb_hreadyout``, address phases
       at edges N+1 and N+2)
   * - R26
     - A master that is not reset by ``fabric_rst_n`` (a processor that
       writes a reset controller) has a read open when the pin falls. The
       read ends OKAY with 0 after the release.
     - major
     - No change to the design. The interface document and the integration
       guide require ``fabric_rst_n`` to be the reset of the AHB-Lite
       master and interconnect.
     - none: outside the stated use
   * - R27
     - ``ahb_hreadyout`` is low during the reset and up to edge N+3, which
       AMBA 5 AHB and a zero-wait check of IDLE transfers do not allow.
     - minor
     - No change: on a bus that this slave alone drives, holding HREADY low
       is how the slave takes no transfer while it is in reset, as 1.0 did.
       The interface document gives the window for a protocol checker.
     - ``fabric_reset`` (release timing of ``ahb_hreadyout``)
   * - R28
     - The pin falls just before an edge, so the reset reaches some slave
       registers at that edge and not others. The slave can raise a
       one-cycle request together with the flush, and the core can
       acknowledge for one core cycle and then take the request.
     - minor
     - None needed: the acknowledge falls at the edge at which busy rises,
       the slave settles a register stage after it sees the acknowledge low
       and still requests only with busy seen low, and the cut request's
       fields were loaded with it.
     - not simulated: a simulation without delays cannot split the reset
   * - R29
     - The pin's assertion path through the synchronizer's clear into
       ``ahb_hreadyout`` has no clock, and the 943 ps bound on the reset
       pins less the port's 1 ns output delay leaves it no budget.
     - minor
     - None needed: the timing analysis, sign-off's included, does not time
       through a flop's clear to its output, so that path is not timed. A
       false path written for it matched no path in sign-off's exceptions
       check and was taken out. The clear pins' recovery is timed under the
       943 ps bound on the reset pins, and the release from the
       synchronizer's clock.
     - sign-off ``exceptions``, ``constrained`` and ``slack`` of the ECO's
       configuration
   * - R30
     - A core reset shorter than the slave's view of it. The core leaves
       reset and could take the slave's request again before the slave has
       seen the core reset and dropped the request. This needs an
       initialization shorter than about three fabric cycles and two core
       cycles.
     - minor
     - None needed: initialization takes about 260 core cycles, and the core
       takes no request before it ends, so the rule holds for any core
       period above about 0.03 ns. The specification gives the length of
       initialization.
     - ``core_reset``, messages model (guard on the end of initialization)

Release 1.3: slave reset at the port
------------------------------------

The change that holds ``ahb_hreadyout`` high through a fabric reset was
reviewed before its patch was written, by a reviewer who had no part in it
and worked from the requirements, the interface document and the change's
proposal. The proposal released the slave at the pin's own edge (N+1),
drove both response ports from registers set and cleared by the pin, and
removed the reset synchronizer and ``cut_pending``. The reviewer worked each
reset alone, each reset at every cycle of a read, a clear and a threshold
write, an access in the first cycle after each reset, each edge from N to
N+3 with and without a master reset by the pin, one-edge and shorter
pulses, releases near an edge, test mode and core periods from 0.5 to
10 ns, partly in a cycle simulation of the proposal. That review gave R31
to R33. The message model, brought to the new protocol, gave R34 on the
revised design. R27, R28 and R29 of release 1.1 are closed by this change.

Testbench runs named here are those of the 1.3 bench (``eco/ahb_ready/``),
run on the 1.3 sources by ``make ready-bench``. The sign-off command runs
``reset_edges`` inside ``fabric_reset``. ``reset_split`` forces registers
inside the slave and runs only in the project's bench, with the probes of
``tests/ure_tb_probes.sv``. ``make ready-bench-release`` shows the new runs
failing on the 1.2 sources.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - shown by
   * - R31
     - A pulse of ``fabric_rst_n`` that spans no edge of ``fabric_clk``, in
       the last wait state of a read. The pin sets ``ahb_hreadyout`` at once,
       but no register with a synchronous reset from the pin sees the pulse.
       The read ends OKAY with the previous data, the state register stays
       in its wait state, and the next transfers each end OKAY one edge after
       their address phase without being decoded, a clear among them.
     - major
     - A reset flag, set at once by the pin and taking the pin's value at
       every edge, resets the whole slave at every edge at which it is set.
       The slave then runs from N+2, the first edge at which a master reset
       by the pin can sample an address phase, so no window is left.
     - ``reset_edges`` (pulses between two edges in every cycle of a read,
       a clear, a threshold write and an ERROR response, then a read, a
       clear and a bad access that must each end with their own result)
   * - R32
     - With the slave's reset taken from the pin, about 75 registers would
       sample the pin under the 943 ps bound of the 1.2 constraints, which
       ignores clock latency, and the hold exception's reason (the
       synchronizers take any hold miss) no longer holds. The sign-off
       crossing entries name the removed synchronizer and ``cut_pending``.
     - major
     - With the flag of R31 the pin reaches three registers only, the flag
       and the two response registers, whose recovery checks time it under
       the 943 ps bound. A release seen an edge early ends the slave's reset
       an edge early while the master, reset by the same pin, still drives
       IDLE, which the constraints' hold exception now rests on. The
       crossing entries name the three registers with that reason. The
       constraints of release 1.2 stay as they are, since its layout is
       rebuilt from them.
     - sign-off ``crossings``, ``slack``, ``constrained`` and
       ``exceptions`` of the ECO's configuration, ``reset_edges``
   * - R33
     - A master that the pin does not reset has a read of an entry open
       when the pin falls. The read ends OKAY at the first edge with the
       read data of the status read before it, and a clear or threshold
       write still waiting for the flush is never done.
     - minor
     - None needed in the design: HREADYOUT high and OKAY from the fall
       force an open data phase to end OKAY, and only the stated use avoids
       it. The interface document lists both cases outside the stated use,
       with the read data that each returns.
     - ``reset_edges`` (master not reset by the pin)
   * - R34
     - The pin falls just before an edge while the slave is settled.
       ``settled`` takes the reset at that edge and ``core_flush`` only at
       the next, so the slave finds both low, takes this for a drop phase
       and raises no flush. With a core clock of about five fabric cycles
       or slower, a cut clear is taken by the core and the next read ends
       with its result, or the core takes the cut request with the next
       read's fields and then that read again. Release 1.2 has the same
       test.
     - critical
     - The slave takes a drop phase only from ``core_flush`` low with the
       acknowledge still seen high, and raises the flush otherwise.
     - messages model (``messages_split``, fault ``drop_told``),
       ``reset_split`` (3 of 992 trials failed before the fix)

Release 1.4: slice request credits
----------------------------------

The change that gives each partition 12 slice request credits and the
crossbar a queue of 12 requests for each partition was reviewed before its
layout run, by a reviewer who had no part in it and worked from the
requirements, the plan and the change's description. The reviewer worked the
credit loop at k lost grants, the queue's occupancy, the pending credit
count, the order of one stream's requests to one slice, the round robin, the
workload figure, the round trip, the grant path's timing budget, the
maintenance tag wait, the core reset and the area near the bank column. That
review gave R35 to R37. R38 is a fault of release 1.3's constraints that was
reported against the port budgets, not a finding of this review.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - shown by
   * - R35
     - The queues grow from 2 to 12 entries and add about 1,540 flops and
       5,000 cells to the top, next to the bank column, whose spine was
       19.34 um wide. The floorplan had not been derived again for them.
     - medium
     - With the 25 um strip the first global route overflowed west of the
       bank column, where the queues of ``u_part0`` and ``u_part1`` meet.
       The strip is raised to 30 um, which makes the die 491.184 x
       204.660 um (100,526 um2, within the 103,500 um2 ceiling) and the
       spine 31.65 um.
     - runs t12a, t12b and t12c (global route), then run t12 and its
       sign-off
   * - R36
     - Four streams fill their queues with requests for one bank, and a
       slice clear for that bank is marked. The 48 tagged requests are
       granted one every two cycles before the clear, 96 cycles, where the
       plan gave at most 16.
     - low
     - The specification states the bound of 96 cycles.
     - ``make crossbar-unit`` (tests/unit/ure_crossbar_tb.sv, R36 at each
       bank: 48 tagged requests, ``bank_waiting`` falls 96 cycles after the
       mark and the clear is granted 3 cycles later)
   * - R37
     - A request registered at the partition at M-1 loses its bank at the
       mark edge M and is written into a free entry at M. "Every entry is
       tagged" and "a free entry loses its tag when it is written" give
       opposite results for it, and if the write won, a clear could
       overtake it.
     - low
     - The mark wins: every entry takes the tag at the mark edge, the one
       written at that edge included, which costs at most one more grant
       of wait.
     - ``make crossbar-unit`` (R37 at each bank), and
       ``make crossbar-unit-bad-input``, where a queue whose write beats
       the mark fails all four R37 cases
   * - R38
     - ``fabric_rst_n`` was bounded only by a 943 ps maximum delay that
       refers to no clock, and its hold was set false with the reason that
       synchronizers take it, which release 1.3 no longer has. A release
       that reaches the reset flag after edge N+1 keeps the slave in reset
       at N+2, and the first address phase of a master reset by the same
       pin ends OKAY without its operation. Neither sign-off would flag it.
     - major
     - The constraints time ``fabric_rst_n`` as an AHB-Lite input of
       ``fabric_clk`` (1.0 ns maximum, 0 minimum) into the reset flag and
       the two port registers, setup and recovery late, hold and removal
       early, and the top's Liberty views give it setup and hold arcs.
     - top sign-off ``slack``, ``constrained`` and ``exceptions``; hand-off
       check of the views
