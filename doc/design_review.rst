Design review
=============

The plan was reviewed against the statement of work before design work began, by working concrete cases through it.
Each row gives the failing case as found, its severity, the change made or the reason for none, and the test or run that covers it.
Runs named ``bench:NAME`` are runs of the top-level testbench ``cgp_tb`` (``+test=NAME``); tb/README.rst describes them.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The kit's fakeram models OR each write into the old word and drive X while disabled. March C- reads 1 after (r1, w0), so all 40 fakeram macros would fail BIST, table loads could not clear a bit, and a spill into a reused row would merge two frames.
     - high
     - Own models of all three macro types with the kit LEF's pins, a plain write and held read data (tb/macros).
     - tests/march (March C- on each model alone, and seen to fail on the kit's models); bench:bist_axi and bench:bist_tap
   * - DR-2
     - With one base hash, two keys of one group with the same base slot share a slot for every displacement. About 86% of full loads lose a key to the overflow ID.
     - high
     - Each group entry carries a 2-bit selector of one of four base hashes as well as the displacement.
     - tests/test_loader.py (random full loads all placed; one base hash shown to fail); bench:tables
   * - DR-3
     - Frozen raised after a fixed count races late record writes behind bank conflicts, so a clear or read accepted then sees a stale record.
     - high
     - Frozen rises only when the top's pipelines are empty and every partition has been idle for 4 cycles. The worst case is stated in doc/interface.rst.
     - bench:freeze
   * - DR-4
     - A call and a return of one core accepted on adjacent edges: with the push written in Q2 the return reads the caller's frame.
     - high
     - The pushed frame and the depth are written at the end of Q1.
     - model/murphi pipeline model; bench:pipeline
   * - DR-5
     - Four links calling one function from one site read the same slot each cycle and would get 0.25 events a cycle each if a bank served one request a cycle.
     - high
     - Requests for the same slot in one cycle are merged into one read.
     - bench:pipeline (four links, one key pair, one event a cycle each)
   * - DR-6
     - Unfreeze during a clear walk lets updates be zeroed; unfreeze during BIST lets lookups read March data; TAP and AXI4-Lite starts in one cycle both pass the frozen check.
     - high
     - One busy bit over clears and BIST from either port, one arbiter for all commands, refusal while busy.
     - bench:interlock
   * - DR-7
     - Spill and fill of the two cores of one stack bank meet on its single port; at one cached frame a child-total update misses a frame that is being spilled.
     - medium
     - A one-frame spill buffer per bank with read bypass and fill priority; an update that finds its frame there is applied there.
     - model/murphi at 1 and 2 cached frames; bench:pipeline (cores 2k and 2k+1)
   * - DR-8
     - A chain ending inside a south partition misses the 2 ns scan_out budget in shift by about 85 ps.
     - medium
     - Each chain ends in a top segment whose last flop stands beside its scan_out pin.
     - shift-mode timing at sign-off and the scan shift simulation (next phase)
   * - DR-9
     - From a corner clock pin the farthest partition flops see the clock about 145 ps after the top's flops, beyond the 120 ps cross-level skew.
     - medium
     - Clock pin at the middle of the spine-facing edge, upper-layer trunks, windows of 380 to 440 ps in the partition and 330 to 380 ps at the top.
     - insertion and skew report per level and flat (next phase)
   * - DR-10
     - An 80 um spine is a 75 um empty channel in its north half.
     - medium
     - A spine of about 50 um with the lookup banks in one column, and a die of about 425 x 425 um.
     - scripts/check_floorplan.py on the placed top
   * - DR-11
     - Random keys conflict in most cycles: about 0.55 events a cycle a link with all calls and 0.79 at half calls.
     - medium
     - None. The statement of work sets the cost of a conflict; the throughput workload spreads its keys over the banks.
     - bench:random prints the random-traffic rate beside bench:workload
   * - DR-12
     - The lookup valid bits are in SRAM, so rst_n cannot make the table invalid, and a table loaded after a reset that leaves a slot unused still hits the old entry.
     - high
     - After every rst_n the design zeroes all 2,048 entries (256 cycles, busy set), and the loader writes every slot.
     - bench:tables (reload after rst_n without a key)
   * - DR-13
     - Open frames survive a table reload or BIST; after BIST a popped frame with entry stamp 0 counts the whole stamp as its duration.
     - high
     - A separate stack clear empties every stack; a BIST run ends with the same clear. The record clear leaves stacks alone.
     - bench:stacks (stack clear with open frames) and bench:bist_axi (BIST after traffic that leaves open frames)
   * - DR-14
     - An AXI4-Lite unfreeze and a TAP BIST start in the same cycle are both accepted, so BIST runs while links accept events.
     - high
     - Unfreeze passes the same arbiter as clears and BIST starts; one grant a cycle, each checked against the state after the previous grant.
     - bench:interlock
   * - DR-15
     - Record reads during a clear walk or BIST return OKAY with March data or not-yet-cleared rows.
     - high
     - Record and table accesses are refused with SLVERR while busy, and a BIST start from the TAP waits for an access in progress.
     - bench:interlock

Review after the first full pass
--------------------------------

The changes made during the first full pass (the 70.4 um spine, one clock tree across levels, the scan_en delay chain and scan port budgets, the power grid and its bump feed) were reviewed in the same way, with the routed layouts of run r6 at hand.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - A tree that balances every sink to one target cannot put the top's flops before the partitions' (380 to 440 ps at SS), so the top's flops saw the clock at 400 to 425 ps against the 380 ps cap, up to 27 ps behind the partition's mean that the port budgets assume them ahead of.
     - high
     - The top's clock is built in two branches: a symmetric trunk to the four partition pins, and the register tree held back by five buffers at its root, so that the top's flops come 30 to 80 ps ahead of the partitions' mean (doc/plan.rst, Clocks and modes).
     - ``make check-clock-tree`` (insertion, skew and order in every mode at SS, TT and FF; order window judged at SS)
   * - CR-2
     - At 1.25 times the concurrent-BIST load the two levels' drops summed to 3.28% on VDD and 3.11% on VSS, over 3% a rail; the partition's peak stood at memory clock buffers in short rows that reach few M5 straps. The bump feed had a full 50 um array for each rail, twice the sites of one array.
     - high
     - One 50 um bump array with VDD and VSS alternating and 16 um pads, an M8/M9 mesh laid on it, M7 straps over the partitions sized to their current, the partition's M5 straps of each rail every 4.32 um with 2.16 um in the record bank pair channel, and every clock buffer of the partition moved along its row to the site nearest a via stack of both rails (doc/plan.rst, Power).
     - ``make ir-bist`` and ``make ir-workload``, which judge each level's share and the sum of both levels on each rail; runs/power_integrity.rst
   * - CR-3
     - ``scan_en`` reaches the partition pins near 3,000 ps after the partition's clock mean in shift (the top pin, ten delay cells and the route), against the partition's 2,500 ps budget, so a partition that met its budget could miss flat shift setup.
     - medium
     - The partition budgets ``scan_en`` in shift from the top's measured arrival (3,150 ps), and its own tree is a planned buffer tree (doc/plan.rst, Partition port budgets and Scan).
     - ``make flat-timing`` (shift at SS, TT and FF) and the partition's sign-off electrical check on ``SE`` slew
   * - CR-4
     - The ``scan_in`` hold budget of -250 ps was taken from the SS clock arrival, although hold binds at FF, where it asks 135 ps more delay than the top's path needs. That conflict led to the blanket setup false path into every scan input, which also took the bound off the chain links between ``clk`` and ``aclk`` flops.
     - medium
     - Every minimum budget is derived at FF and every maximum at SS; ``scan_in`` is held back by delay cells at the top's pins to meet -115 ps; the blanket false path is gone, and the ``clk`` to ``aclk`` links keep a lockup latch and a one-period bound (doc/plan.rst, Timing exceptions).
     - sign-off constrained and exceptions checks of both levels, and ``make flat-timing``

Findings of the release 1.1 runs
--------------------------------

The whole sign-off runs of release 1.1 (q-signoff-1.1 and t-signoff-1.1) left two items of the partition open. Each is listed with the change or the check that answers it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-5
     - A record bank is 8.36 um wide, so the core's M5 straps every 4.32 um crossed it once or twice a rail, and a bank's whole current (8.4 mW in the sign-off's model of Liberty energy plus estimate) climbed one M5 strap and its eight vias to M6. The sign-off's ir check of the partition read 0.636% VDD at a record bank's supply pin against the 0.6% share.
     - medium
     - Each record bank has M5 straps of both rails every 2.16 um of its own, within its outline, joined to its M4 rails and to the M6 straps (doc/plan.rst, Power).
     - the sign-off's ir check of the partition (0.390% VDD, 0.347% VSS in run q-grid-m); ``make ir-workload`` and ``make ir-bist``
   * - CR-6
     - Five mutants of the stack unit survive the partition's bench (25 of 30 against a bar of 26), and the argument that none can act with ``CACHED_FRAMES`` at 4 rested on reasoning and a random unit run. A bounded search found that one of them, a bypass of bank 2 that reads bank 3's valid bit, does act 20 cycles after reset.
     - low
     - None to the design: properties of the stack unit, proven unbounded, hold every survivor; survivor 30 takes its fill from bank 2's empty spill buffer, which holds the frame of the bank's row. The workload now nests every core past the frame cache, so every stack bank spills and fills.
     - ``make prove-stack`` (tb/README.rst, Stack unit proofs); sign-off mutants check, listed in signoff/pending
