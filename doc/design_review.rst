.. ==========================================================================
.. design_review.rst : findings of the plan reviews and their cover
.. ==========================================================================

====================
Design review record
====================

1 Plan review
=============

The plan was reviewed against the requirements by reading and arithmetic,
for faults in normal operation, at limits, on errors and on mode changes.
Each finding below gives the failing case, its severity, the fix now in the
specification and the test or run that covers it. Bench runs are named by
their plusargs (``test=review`` is the run ``+test=review``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A row load one to three words after a row store to the same buffer
       SRAM address read the old row, because the store writes at edge 5
       and the load reads at edge 2.
     - high
     - A row load is held at issue until three cycles after the last row
       store (plan 4.1). Program waits count rows written into the SRAMs.
     - ``test=review``: spill and reload at distances 1 to 6; ``WAIT``
       with the stream write buffer full.
   * - 2
     - Row-load data reached port W one cycle late through a feeder
       register, so a block load lost its last row.
     - high
     - SRAM address from the zone broadcast register (edge 1), sampled at
       edge 2, ``rd_out`` straight into the tile's ``fd_wdata`` register
       at edge 3, write at edge 4 (plan 8).
     - ``test=review``: 16 consecutive row loads of distinct patterns;
       RTL assertions on the issue-to-write distance.
   * - 3
     - A snapshot taken on the start of a new sum gave a stale first sum
       and lost the last one.
     - high
     - End-of-sum flag travels with the count; the snapshot and
       ``acc_valid`` act on it (plan 5.2).
     - ``test=review``: one dot product then halt, two back to back,
       program end right after a sum.
   * - 4
     - A row stored to the stream two words after a sum's end overtook the
       sum, and sums overflowed a FIFO whose room counted only stores.
     - medium
     - One FIFO in issue order. Every beat is reserved at issue, and each
       word's beats are written at the index reserved for them, so an
       early row cannot overtake a later sum (plan 7.2).
     - ``test=review`` and ``test=backpressure``: sums and stream stores
       interleaved with ``st_ready`` low for long stretches.
   * - 5
     - The load stream overwrote operands not yet loaded while
       ``ld_ready`` stayed high.
     - high
     - Ring of slots, each occupied from its first beat to its explicit
       release; ``ld_ready`` falls at a slot that is still occupied
       (plan 6.2).
     - ``test=review``: host running ahead of the program by more than
       one SRAM's worth of sets.
   * - 6
     - Throughput could be measured on preloaded data.
     - medium
     - The workload streams more than 16 operand sets during the
       measurement; a beat carries rows for two SRAMs.
     - ``test=workload`` prints ``FIGURE dot_cycles``; goal
       ``bench_dot_cycles`` of at most 80.
   * - 7
     - One repeated word could not carry a diagonal's mixed signs or a
       single shift (-1 x +1 read 255; -128 x -128 lost a term).
     - medium
     - Shift on the first issue of a repeat only; diagonals 7 to 12 split
       into three words (plan 5.3).
     - ``test=review`` extreme operands; ``test=random`` at every
       precision from 1 to 8 bits.
   * - 8
     - The 64-bit word could not hold every field at 48 rows.
     - medium
     - Buffer SRAM addresses come from load and store counters set by
       control words; word map frozen (plan 3).
     - The model and the RTL decode one table; every bench run.
   * - 9
     - Link 3-4 overran the cycle by about 32 ps.
     - high
     - Tile budgets from the clock pin: at most 450 ps to ``sh_*_out``
       and 200 ps of setup at ``sh_*_in``, leaving 80 ps (plan 12.2).
     - Flat timing across the hierarchy at SS and FF, link 3-4 path
       reported (not yet run).
   * - 10
     - The tile core was sized at 52% before layout growth.
     - medium
     - Core sized for 52% after routing, from the synthesized area.
     - ``scripts/check_floorplan.py`` in CI; routed utilization at
       sign-off.
   * - 11
     - Zone 2's SRAMs did not fit beside the keep-out, and one SRAM's
       pins faced it at 2 um.
     - medium
     - Keep-out near the tile 2/3 channel line, instruction SRAM west of
       centre, pin edges facing 10 um of free area.
     - ``make floorplan-top`` at sign-off, on the final routed database
       (keep-out against every instance, signal wire and supply wire,
       SRAM orientation and pin-edge clearance, pin sides, routing layers,
       chains); ``make top-floorplan`` in CI, the top's floorplan stage
       held to the same targets by ``scripts/check_floorplan_top.py``.
       Release-10: 0 of 86,883 instances, 0 of 393,839 signal and 0 of
       63,809 supply wire shapes in the keep-out.
   * - 12
     - A goal on ``dot_cycles`` would find no figure.
     - medium
     - Goal on ``bench_dot_cycles`` from the run ``+test=workload``.
     - ``signoff run --only bench`` shows the figure.
   * - 13
     - The first AHB transfer after a fabric reset was lost behind a
       reset synchronizer.
     - high
     - ``fabric_rst_n`` is HRESETn, used directly; only the core's copy is
       synchronized (plan 2.2).
     - ``test=resets``: AHB write and read in the first cycle after each
       reset ends.
   * - 14
     - A core reset alone lost a START or repeated an old command.
     - high
     - Non-posted core-bound writes (ERROR when the core reset is seen),
       toggles never changed to abort, last-seen copies follow their
       synchronizers during and three cycles after either reset (plan 9).
     - ``test=resets``: each reset alone, in mid-traffic and in each
       cycle of a command crossing, at minimum length, both together from
       random states.
   * - 15
     - STATUS read right after a START returned idle, and a counter could
       tear across the crossing.
     - medium
     - ``BUSY`` is a fabric pending bit OR the synchronized busy; the sum
       counter crosses in Gray code (plan 9).
     - ``test=ahb``: START then STATUS; ``SUMS`` read while counting.
   * - 16
     - A program load queued behind a running program deadlocked the load
       stream.
     - medium
     - Instruction beats during a run are discarded with a sticky error;
       a START waits for queued instruction beats (plan 7.1).
     - ``test=review``: instruction beats during a run; START with beats
       queued.
   * - 17
     - Scan links between tiles had almost no hold margin.
     - medium
     - Each tile chain ends in a negative-level lockup latch ahead of
       ``scan_out``.
     - Scan shift simulation through every chain (not yet written);
       shift-mode hold in flat timing (not yet run).
   * - 18
     - The cells limit allows up to three times the estimate.
     - low
     - No change: the ceiling of twice the estimate is deliberate; the
       count is recorded at each synthesis.
     - runs/ table: cells at every synthesis.
   * - 19
     - The top's IR share could fail in the band with bumps fed at points.
     - medium
     - 0.5% in the tile and 2.5% at the top; bumps at most 50 um apart per
       rail, given as pad areas on the M9 straps.
     - ``signoff run`` ir at both levels with the bump plan as
       ``power.sources`` (not yet run).

2 Second review
===============

A second reading of the plan gave the cases below. Each was settled in the
specification before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - A slot released by its last row load is freed after the first pass
       over reused weights, and the stream overwrites them before the
       second pass.
     - high
     - A slot is freed only by an explicit ``RELEASE`` word, three cycles
       after its issue; row loads never release (plan 6.2).
     - ``test=review``: weights reused over two passes of one slot.
   * - 21
     - Neither clearing rule of the start-pending bit works: cleared by the
       acknowledge it protects nothing, cleared by a seen busy it can
       stick.
     - high
     - Pending cleared by the done toggle, sent once per accepted start,
       by a fabric reset or by a seen core reset; the core's busy covers a
       START that it holds; a START while ``BUSY`` reads 1 ends with ERROR,
       so no stale done can clear a new run (plan 9).
     - ``test=ahb`` and ``test=resets``, the latter with a fabric reset
       while a START waits behind 150 instruction beats.
   * - 22
     - A fabric reset could change the held command data while the core
       captures it, so the core executes a mixed word.
     - high
     - Commands are sent from holding registers that have no reset and
       load only on a new request; the resettable read-back copies are
       outside the crossing (plan 9).
     - ``test=resets``: fabric reset in each cycle of a command crossing.
       RTL simulation changes all bits together, so the structure is also
       held by the crossings check of sign-off.
   * - 23
     - A word that ends a sum and stores a row to the stream had no defined
       order, and could deliver two items into room for one.
     - medium
     - The sum beat precedes the row beats of the word's last issue; room
       for all five beats is
       reserved at issue and both writes can land in one cycle (plan 7.2).
     - ``test=review``: a word with ``red_end`` and ``r_dest`` = 2.

3 Review of the shift-port budget change
========================================

The split of the shift link between the two tiles was changed after the
tile's first clock tree (plan 12.2), and the change was reviewed in the same
way, by arithmetic on the tile's global-route database (run tile-grt-1) read
with the changed SDC at one corner per session. Its findings are given
below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - Each port check subtracts the 28 ps setup uncertainty, so an output
       delay of 437.5 ps held ``sh_west_out`` to 472 ps rather than 500 ps.
       The measured 471.9 ps passed by 0.1 ps, and the first split's
       450 ps had in fact been 422 ps (-49.9 ps, not -22 ps).
     - high
     - The shift ports' delays give the uncertainty back, so each check
       holds exactly the stated budget, and the link counts the
       uncertainty once at the top.
     - Tile sign-off port budgets, and flat timing across the hierarchy
       with the link paths reported.
   * - 25
     - One pre-tree insertion of 250 ps made placement 30 to 43 ps
       optimistic on inputs, whose early SS insertion is 208 to 225 ps.
     - low
     - Inputs are credited 210 ps and outputs charged 270 ps before the
       tree; hold figures before the tree are not read.
     - Run tile-route-2, placed and then timed on its tree.
   * - 26
     - The first hold pair (150 ps out, 120 ps in) left 38 ps for the top's
       clock skew between neighbouring tiles after the uncertainty, of
       which the unshared clock derate takes 11 to 20 ps. Two branches of
       200 and 220 ps at SS broke it.
     - medium
     - Output hold floor raised to 180 ps (199 ps measured at FF), leaving
       52 ps, and the tiles' clock-pin skew at the top limited to 30 ps at
       FF.
     - Own clock report at the top, and flat timing hold at FF.
   * - 27
     - The link arithmetic took 5% of 580 ps for the data derate; with the
       new split it is 5% of 630 ps, so the link takes 859.5 ps and leaves
       78 ps.
     - low
     - Figures corrected in plan 12.2.
     - Plan 12.2.

4 Requirement trace
===================

Each requirement of the specification is traced below to the check, test or
run that shows it, with its figure from the latest run that has one.
Sign-off checks are named as ``signoff`` reports them, the project's own
checks by their make target or script, and bench runs by their plusargs.
Every landing runs ``make ci``: the model's tests, the four-state
simulation, ``signoff run --only lock,design,bench,coverage,mutants`` at
both levels, the tile's flow through placement with ``check_place.tcl`` and
``scripts/check_floorplan.py``, ``signoff run --early`` at both levels,
and the top's floorplan stage on the placed tile's views with
``scripts/check_floorplan_top.py`` (``make top-floorplan``).
Release-4 is the ``make signoff`` from a clean clone behind release 1.0,
on the frozen outline. Its top figures rest on the typical-only SRAM view,
so they are estimates. Figures for a group of ports were read by
``scripts/probes/port_margins.py`` on the netlists and parasitics that
sign-off extracted in release-4; the worst figure of each level is
sign-off's own. Rows that name release-10, the latest whole run and
release 1.2, give its figures (runs/release_6.rst), in which both levels
are signed off; the tile's figures are the same in release-4 to
release-10.

.. list-table::
   :header-rows: 1
   :widths: 4 26 38 32

   * - No.
     - Requirement
     - Shown by
     - Figure and run
   * - R1
     - ``core_clk`` at 937.5 ps at SS with 5% on-chip variation, 28 ps of
       setup uncertainty
     - ``signoff`` checks ``sdc`` (period, uncertainty and derates at three
       corners) and ``slack`` (setup in ``func`` at SS), both levels
     - Tile +15.0 ps; top +6.35 ps at tile 7's ``ins_red_sub`` and +5.88
       ps at the worst output, ``st_data[1]`` (release-10)
   * - R2
     - Hold at FF with 8 ps of uncertainty
     - ``signoff`` checks ``sdc`` and ``slack`` (hold in ``func`` at FF),
       both levels
     - Tile +4.8 ps, top +5.83 ps (release-10)
   * - R3
     - ``fabric_clk`` at 2.5 ns, 75 ps and 10 ps of uncertainty,
       asynchronous to ``core_clk``
     - ``signoff`` checks ``sdc``, ``slack`` and ``crossings`` (every
       crossing listed with its scheme); ``constrained`` (every path
       between the clocks timed or bounded)
     - AHB-Lite inputs +551.8 ps and outputs +331.5 ps of setup at SS,
       +19.0 ps and +67.6 ps of hold at FF; 52 crossings, none unlisted
       (release-4)
   * - R4
     - Modes ``func`` and ``shift`` (both clocks at 10 ns, ``scan_en``
       high)
     - Both modes in every ``signoff`` run: ``sdc``, ``constrained`` (no
       unconstrained endpoint) and ``slack``; ``check_place.tcl`` in both
       modes in CI
     - ``shift``: tile setup +4,566.5 ps and hold +2.8 ps; top setup
       +4,288.4 ps and hold +3.83 ps (release-10)
   * - R5
     - Load stream inputs 375 ps, store stream outputs 420 ps
     - ``signoff`` check ``slack`` (input and output items) against the
       limits' port budgets
     - Load stream +71.4 ps setup and +9.6 ps hold (release-4); store
       stream outputs at least +5.88 ps, the worst output (release-10)
   * - R6
     - AHB-Lite inputs and outputs 1.25 ns
     - ``signoff`` check ``slack``
     - Inputs +551.8 ps setup, +19.0 ps hold; outputs +331.5 ps setup,
       +67.6 ps hold (release-4)
   * - R7
     - Tile port budgets from the clock pin (specification, section 12.2)
     - ``signoff`` check ``slack`` at the tile, ports timed against the
       pin
     - ``sh_*_out`` +24.0 ps setup and +12.1 ps hold, ``sh_*_in`` +59.8 ps
       setup (release-4)
   * - R8
     - Registers on port paths within 5% of the period of their mean
       arrival
     - ``signoff`` check ``clocks`` (``port_skew``)
     - Tile 13.5 ps; top 42.9 ps against 46.9 ps (release-10)
   * - R9
     - Tile utilization 52% after routing
     - ``make tile-utilization`` at sign-off (52% within 2 points);
       ``scripts/check_floorplan.py`` in CI (placed between 52% / 1.24 and
       52%)
     - 52.12% routed on the frozen outline (release-4)
   * - R10
     - Plain channels between tiles, at most 10 um
     - ``make channel-width`` at sign-off; ``make floorplan-top`` (no
       cell in a channel) on the final routed database at sign-off
     - Six channels of 9.906 to 9.954 um (release-4)
   * - R11
     - Tiles route on M1 to M6, the top on M1 to M7, M8 and M9 carry
       power
     - ``signoff`` check ``routing`` (``top_layer``, ``top_supply_layer``);
       routing settings in ``scripts/check_floorplan.py`` in CI
     - No net above M6 in the tile, none above M7 and no supply above M9 at
       the top (release-4)
   * - R12
     - Static IR drop within 3% per rail, 0.5% in the tile and 2.5% at the
       top, each SRAM at 3 mW
     - ``signoff`` check ``ir`` at both levels, with the bump plan as
       ``power.sources`` and ``power.macro_mw`` in the limits
     - Tile 0.397%, top 1.48% (release-10, top an estimate)
   * - R13
     - SLVT at most 25% of the cells of each level
     - ``make slvt-share`` at sign-off; ``check_place.tcl`` in CI
     - Tile 0.87%, top 8.17% (release-10)
   * - R14
     - Full scan
     - ``scripts/scan_sim/run.py`` (``make scan-tile``, ``make
       scan-top``) shifts through every chain of the final netlists;
       ``scripts/check_floorplan.py`` in CI (every flip-flop a scan
       flip-flop on a chain ending in a lockup latch)
     - 8 of 8 tile chains (407 and 408 flip-flops), 16 of 16 top chains
       (1,779 to 1,784) (release-4)
   * - R15
     - Clock gating throughout, gates in test with ``scan_en``
     - ``scripts/check_floorplan.py`` in CI (``scan_en`` drives the SE
       pin of every flip-flop and clock gate of the placed tile); the scan
       shift simulation shifts through the registers behind the gates of
       both levels
     - 37 gates in each tile and 15 in the band (release-4 netlists). The
       top's gates are checked only through the shift simulation.
   * - R16
     - Register-file rows clock-gated on their write enables
     - RTL assertion in ``pa_tile`` (the row gates' enables equal the port
       D and W writes decoded from the ports two edges before), in every
       bench run at RTL; ``signoff`` checks ``rtl`` and ``equiv`` (every
       register's clock equal to the RTL's)
     - 12 of 12 bench runs pass at both levels; 3,261 of 3,261 register
       clocks proved in the tile (release-4). No check counts the row gates
       in the layout.
   * - R17
     - An instruction reaches the register-file write in every tile at
       most five cycles after issue
     - RTL assertions in ``murrelet_pa`` (zone broadcast registers follow
       the issue register by one edge) and ``pa_tile`` (writes two edges
       after the tile's ports), in every bench run at RTL;
       ``test=review`` (16 consecutive row loads)
     - Write at edge 4; 12 of 12 bench runs pass (release-4)
   * - R18
     - An edge PE's shift lands in the neighbouring tile in the same cycle
     - ``make flat-timing`` (the links between tiles at SS and FF, link
       3-4 reported); R7; ``test=shift``
     - Link 3-4 +382.5 ps setup at SS, +154.0 ps hold at FF; worst other
       link +331.4 ps and +111.3 ps (release-4)
   * - R19
     - INT8 dot product of 64 terms per tile in at most 80 cycles,
       sustained
     - ``test=workload`` with operands streamed during the measurement;
       ``signoff`` goal ``bench_dot_cycles``
     - 72 cycles (release-4)
   * - R20
     - Each reset alone, in mid-traffic
     - ``test=resets``: a core reset and, separately, a fabric reset
       during a running program with the streams busy; the bench holds
       ``ld_ready`` and ``st_valid`` low through a core reset, and
       transfers offered during a fabric reset must not be taken. A
       fabric reset of 12 cycles while a ``START`` waits behind a gapless
       stream of 150 instruction beats: 8 cycles later ``BUSY`` must read
       1 and a second ``START`` must end with ERROR, and the held run
       must give its four beats and one done. ``STATUS`` read inside a
       core reset, after the synchronizer lag, must read ``CORE_RESET``
       alone, with ``BUSY`` and both sticky errors 0 (``test=resets`` and
       ``test=ahb``); in ``test=ahb`` the core reset is entered with
       ``ERR_COLLIDE`` set.
     - Pass at RTL and on both netlists of both levels (release-10); the
       held ``START`` case is the top's. It failed at RTL before the core's busy covered
       it (``BUSY`` read 0, the second ``START`` OKAY). The sticky errors
       inside a core reset: pass at RTL at both levels (run
       bench-status-1) and in the tile's ``gatesim`` (release-11, the
       tiles as gates); not yet run on the top's netlists; before the read's mask
       covered them, a ``core_collide`` reset to 1 passed every run.
   * - R21
     - Each reset alone at its minimum length
     - ``test=resets``: a fabric reset of 12 ``fabric_clk`` cycles and a
       core reset of 32 ``core_clk`` cycles (at least 12 fabric cycles)
     - Pass (release-4)
   * - R22
     - Both resets together at their minimum lengths from a random start
       state
     - ``test=resets``: both resets at their minimum lengths at four
       random points of a running program; ``signoff`` check ``gatesim``
       runs every bench run on the synthesized and final netlists from
       three random register states and from all ones
     - Pass, 24 of 24 gate-level runs at each level (release-4)
   * - R23
     - Each reset in each cycle of a transfer between clocks
     - ``test=resets``: a core reset swept over 40 points, half a core
       period apart, across a core-bound AHB write; a fabric reset at each
       of 12 ``fabric_clk`` cycles of a ``START`` crossing. Both resets
       then fall together at points half a core period apart and are
       released together at their minimum lengths, at 40 points across a
       ``START_PC`` write and its acknowledge, and at 43 points from the
       last wait states of a ``START`` through the run's sum beat until
       after ``irq`` shows its done toggle. After each point a core-bound
       write in the first cycle must end with ERROR, ``BUSY``,
       ``IRQ_STATUS`` and ``SUMS`` must read 0, no store beat may follow,
       and the next ``START`` must run once, from address 0 after the
       ``START_PC`` sweep.
     - Single resets pass (release-4). Both resets together pass in the
       bench at RTL on commit 1487991 with the sweep added, at both
       levels, and in ``gatesim`` of both levels on release-7's netlists; in
       release-10 the bench and ``gatesim`` passed at both levels
       (16 and 24 runs at the top, 15 and 24 in the tile).
   * - R24
     - An access in the first cycle after each reset ends
     - ``test=resets``: an AHB write at the release of a core reset (ERROR
       while the fabric sees the reset, then retried), a load beat at the
       release of a core reset, and a load beat and AHB writes in the
       first cycle after a fabric reset
     - Pass (release-4)
   * - R25
     - No control output unknown after reset
     - ``make xcheck`` (four-state Icarus simulation) in CI and at
       sign-off
     - 195 samples, none unknown (release-4)
