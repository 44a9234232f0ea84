Design review
=============

Before design work the plan was read against the requirements alone, and
concrete cases were worked through it. Each finding below came with a failing
case. A second reading of the plan added S1 to S3, and the reading of the
sign-off results and the hand-off added F1 to F8, and the reading of release 1.0
added F9 to F12, and the reading of release 1.1 added F13 to F17. The compact
derivative's floorplan had a plan review of its own (C1 to C16): a reviewer who
had no part in it read only the interface specification, the plan and the
derivative's targets, and worked concrete cases through them. The reading of
release 1.2 added F18 to F20. The plan for spare cells and metal-only changes had
a review of the same kind (P1 to P18), with the derivative's floorplan section
and the targets of release 1.3. The reading of release 1.3 added F21 to F23.
The reading of release 1.4 added F24 to F27, and that of release 1.5 F28 to F30. The plan for the low-power
revision had a review of the same kind (L1 to L7),
with the interface specification, the requirements, the power and floorplan
sections and the revision's targets. The SRAM clock gates of release 1.5 had one
as well (G1 to G9): a reviewer who had no part in them read only the interface
specification, the specification's clocking and floorplan sections, the plan's
section on the gates and the targets, and worked concrete cases through them.
The third attempt of release 1.6 had one before its layout (H1 to H9), by a
reviewer new to the design, who read the requirements, the interface
specification, the plan's sections on the low-power revision, the lever records
and the changed RTL and flow. The edge-peak flag in metal only on the
derivative had one before its first layout (E1 to E11): a reviewer new to the
design read only the interface specification, the eco2 RTL patch, the map, the
plan's section on the flag and the revision's targets, and worked on paper the
flag set as the status word is sent, a reset in mid-region, scan shift and
capture, an edge region in the first cycle after reset, the flop's clock leaf,
hold at ff and the proof with unused spares. A second reading of the same files
on paper added E12 to E14, and the reading of release 1.7 added E15. The double-rate derivative's plan had one before its
RTL was laid out (X1 to X12): a reviewer new to the design read only the
requirements, the interface specification, the plan's section on the
derivative, its targets and the kit's macro and cell views, and worked the
gather, the write-to-read turnaround, the loop at one line a cycle, the change
of speed, the truncation, the track budget, the write bus, the IR drop, the
clock, scan, a reset in mid-region and the outline through them. Running the
locked bench on the derivative's RTL added X13.
The last column names the test or run that covers the fix, and whether that has
run.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The last beat's samples reach banks 6 and 7 through two write-bus
       stages. A sequencer started by that beat reads port 0 on the edges of
       the last masked writes, and port 1 can read word {3, 126} as its high
       half is written. First-speed lines are wrong.
     - high
     - Processing starts on the 8th edge after the last beat, once every bank
       writer is empty.
     - Bench run ``test=review`` (lines of the first speed on t = 126 and 127
       of positions 24 to 31) and the assertion in ``swe_bank`` that no bank
       reads while it writes. Both pass. Closed.
   * - R2
     - Dropping the fraction in each phase: two lanes of 0.5 in different
       phases give 0 for an exact 1.0, rounding each half gives 2, and the
       result changes with the lane count.
     - high
     - The root carries phase 0's six fraction bits into the phase 1 sum, so
       the fraction is dropped once per line. The rounding change adds 32 at
       the same input.
     - Bench run ``test=review`` (the 0.5 + 0.5 pattern) and the model's
       self-test at 16 and at 8 lanes. Both pass. Closed.
   * - R3
     - With 8 lanes a region needs 32,768 cycles of issue, which fails a fixed
       16,640 bound although a line every 4 cycles is allowed.
     - medium
     - The bound is 16,640 cycles at 16 lanes and 33,024 at 8. The first
       synthesis chose 16 lanes, so the goal of 16,640 stands.
     - ``FIGURE process_cycles`` of the bench run ``test=workload``: 16,419.
       Closed.
   * - R4
     - With the maximum reset to the most negative value and a strict compare,
       a region of all -32768 with s = 0 never updates, and the profile keeps a
       stale start time.
     - medium
     - The first line of each speed is loaded unconditionally. Later ones
       replace it only when strictly greater.
     - Bench run ``test=review`` (all samples -32768, every start time inside
       the range). Passes. Closed.
   * - R5
     - A reset at displacement beat 700 leaves the source mid-packet. Beat 701
       parsed as a header can load displacement into the slope table. A reset
       at result beat 30 leaves the fabric without ``out_last``.
     - medium
     - The specification and integration notes require the source to be
       reset with the block or to restart at a packet boundary, and the
       fabric's receiver to be reset with the block. The check pattern is no
       fix: every 32-bit word is a legal payload beat, so a beat after the
       reset whose bits 27:0 equal the pattern and whose type is 1, 2 or 3
       starts a packet, and sample data can load the range or the slope table.
     - The fix is a requirement on the top, which no run of the block can
       show. Bench runs ``test=reset_in`` (beat 700, samples whose upper half
       reads as type 0x0 or 0xF, so the rest is consumed as a header error)
       and ``test=reset_out`` (result beat 30) pass; they show the block's
       handling of those two resets, not the source's restart. Closed by the
       requirement.
   * - R6
     - With rounding placed after a registered truncated root, the rounding
       change needs a bit that synthesis has removed.
     - medium
     - Solved by R2: the change acts on the root's carried-fraction input.
     - Equivalence proof and sign-off run of the rounding change. Not run yet,
       open.
   * - R7
     - Under R90 the SRAM's met4 ring becomes four east-west bars fenced by
       obstructions. Vertical met5 never meets them, and a fixed-pitch met5
       cannot land on both pairs, so no SRAM supply pin reaches the grid.
     - high
     - met5 runs east-west, and four full-row met5 straps 1.6 um wide are
       centred on the bars and joined by a macro grid.
     - Sign-off grid, macros and ir on the first whole run (all pass, drop
       0.60%) and the floorplan check in CI. Closed.
   * - R8
     - The SRAM's address and mask pins carry a 0.04 ns transition limit that
       no sky130hd cell meets at ss, so all 176 pins fail and repair stops.
     - medium
     - A run-time SRAM view with the limit at 0.05 ns, which the flow repairs
       to with a buf_12 beside each pin. An SDC cannot set a limit on single
       macro pins, so the sign-off lists the pins as macro pins, held to the
       SDC's limit.
     - Sign-off sdc and electrical pass (run ``signoff-5``). The pins reach
       0.058 to 0.070 ns at ss after extraction. Closed by the listing.
   * - R9
     - Under R90 port 1's address pins wrap the macro's north corners, so an
       address stage in the channel sits 0.4 to 0.6 mm from them.
     - medium
     - Port 1's address stage sits in the north strip, port 0's under the
       south-east corner, and the plan lists the real pin sides.
     - Floorplan check of pin sides and macro orientation in CI, and routed
       timing of the address paths (setup slack +0.747 ns at ss). Closed.
   * - R10
     - The sign-off adds 6 mW per SRAM to the power its Liberty already gives,
       so the analysis uses about 10.6 mW per SRAM.
     - low
     - Kept: the drop is then an upper estimate, never kinder than the
       assumed 6 mW. The README and the plan say so.
     - Sign-off ir on every whole run (first run: 122 mW, drop 0.60%). Closed.
   * - S1
     - Reset asserted asynchronously forces ``in_ready`` low at any time,
       inside the setup window of a displacement estimator that keeps running.
       It can skip or repeat a beat, and resetting this block does not repair
       the source. Static timing does not see the path.
     - high
     - ``rst_n`` is synchronized for assertion as well as release, so
       ``in_ready`` and ``out_valid`` change only just after a rising edge. The
       minimum reset length of 4 cycles covers the two stages.
     - Bench runs ``test=reset_min`` (``rst_n`` falling at seven phases of
       ``clk``, with a check that the outputs change only just after a rising
       edge). Pass, and fail on a copy with asynchronous assertion. Closed.
   * - S2
     - If whole met5 straps are exported as pins and taken as sources, IR
       analysis sees no drop along met5, although the SoC reaches them only at
       the short edges. The four ring straps alone give about 146 mV mid-row
       against 54 mV.
     - high
     - Supply pins only at the east and west ends of the met5 straps, those
       ends as the only IR sources, and about 227 um of met5 per rail.
     - Sign-off ir with the strap ends as the only sources (first run: 10.8 mV,
       0.60%). Closed.
   * - S3
     - The edge-peak flag of the second late change has no clear condition.
       Sticky until reset marks every later good result invalid. Cleared per
       result misses past edges for a polling host.
     - medium
     - The interface specification defines it: set when a result's best speed
       is 0 or 63, cleared once that result's status word is sent, so each
       result describes itself. Host firmware still has to approve it.
     - Bench of revision eco2 (``make eco2-bench``): an edge peak followed by
       an interior one reads 1 then 0, and a reset before the status word
       clears the flag. Passes. The layout change is not signed off yet.
   * - F1
     - The signed-off eco1 layout (222 cells added) was made by the
       layout-change script as it stood before the patch matched base nets
       by value. The committed script no longer rebuilt it, so its released
       figures came from no committed script.
     - medium
     - eco1 was made again by the committed script: 87 cells added, 0 moved,
       80 removed (0.34%), root slack 0.77 ns against the 9.0 ns flow bound
       (1.21 ns before).
     - ``make signoff`` from a clean checkout (``runs/signoff-all.rst``)
       builds eco1 from the script on the snapshot of the same run: SIGNOFF
       PASS, equivalence, scan shift and the other own checks pass, and the
       release run passes (``runs/release-1.0.rst``). Closed.
   * - F2
     - ``make signoff`` built and signed off the base alone. The late
       changes were made from an older snapshot by hand, so nothing showed
       that they started from the base of the same run.
     - medium
     - ``make signoff`` routes the base, takes a fresh snapshot and prints
       its sum, applies both late changes to it, and signs off all three
       revisions side by side, each with the sign-off command and the
       equivalence, scan shift, four-state, floorplan and clock tree
       checks. It prints one verdict line for each revision and fails
       unless all pass.
     - ``runs/signoff-all.rst`` (clean checkout, empty build folder, 4
       threads, 31 minutes): SIGNOFF PASS and every own check on all three,
       with the snapshot's sum printed by each late change. Closed.
   * - F3
     - The new ``u_peak.edge_peak`` flop of eco2 joined the leaf of the
       nearest ``u_peak`` register, 390 um from where the flop was placed.
       The leaf's wire grew from 133 to 494 um and its slew at tt reached
       157.9 ps against 150 ps.
     - high
     - The script takes the flop's clock branch from synthesis and joins the
       nearest leaf of that branch whose slew at tt, projected with one more
       sink and 25 um of wire, stays under 135 ps, and places the flop beside
       that leaf's nearest scan register (implementation plan, section Late
       changes). The base tree has no leaf within 10% of 150 ps, so the base
       did not change.
     - Leaf 38 at 112.4 ps in the base, 119.1 ps after the change by our
       extraction, 121.5 ps worst in sign-off (``runs/eco2.rst``). The
       ``clocks`` rows left ``signoff/pending``, and eco2 gives SIGNOFF PASS
       in the clean run and the release run. Closed.
   * - F4
     - The hand-off views were built for the base alone, and its timing
       models for functional mode only.
     - medium
     - ``make handoff`` builds the views of all three revisions from their
       own routed databases into folders of their own, with the same file
       names. The integration notes list each view, its target and what it
       rests on, and say how shift timing is handed over.
     - ``make handoff`` in the checkout of the clean sign-off run
       (``runs/signoff-all.rst``): views of all three revisions, the hand-off
       check passes on each. Closed.
   * - F5
     - This document claimed a review by persons.
     - low
     - It now says what was done: the plan was read against the requirements
       alone, and each finding came with a failing case.
     - This document. Closed.
   * - F6
     - The equivalence target was named after its tool in the Makefile, the
       late changes' rules and the README, and two run records quoted the
       checker's verdict lines.
     - low
     - The target is ``make equiv``. The quoted lines stand in
       ``tools/logs``, and the run records say in words what the check found.
     - ``make ci`` and ``make signoff`` call ``make equiv``. Closed.
   * - F7
     - The sign-off's mutant check left three control mutants alive. Bit 9 of
       the stored region count stuck at 0 first shows in the status word of
       result 513, because that word carries the count plus one, and no bench
       run gave more than 21 results. The other two, the IDLE match in the
       logic of ``phase`` and the reset of ``channel_enable`` in
       ``swe_addr_gen``, change no port.
     - low
     - The ``review`` case ends with 513 regions of one start time, written
       once and repeated by the testbench, so the run gives 516 results and
       compares every status word with the model. The RTL is unchanged. The
       testbench notes (section Mutants that no port shows) explain why no
       port can show the other two.
     - Bench run ``test=review`` (516 results, 11.1 s of the 15.8 s that the
       twelve runs take). It catches the bit 9 mutant, and control mutants
       rise from 17 to 18 of 20, with 30 of 30 caught over all modules. It
       fails on a copy whose model drops bit 9 of the stored count. Two
       control mutants survive by design of the test (listed above). Closed.
   * - F8
     - The README gave no worst path of the signed-off base, so integration
       could not see what limits it.
     - low
     - ``make figures`` writes the three worst setup paths at ss and hold
       paths at ff of each revision and mode, with their place on the
       floorplan, to ``runs/paths.rst``, with a sentence on what limits each
       revision. The README names the worst of each.
     - ``runs/paths.rst`` from the routed databases of the clean sign-off
       run. Closed.
   * - F9
     - The hand-off SDCs were copies of the mode SDCs, which source the
       sign-off machine's helper for their port delays, so they could not be
       loaded anywhere else.
     - medium
     - ``make handoff`` writes one SDC per mode and corner
       (``swe_radon_<mode>_<corner>.sdc``) with every port delay as a number:
       the budget plus the late (``-max``) or early (``-min``) clock arrival
       of the register nearest the mean at that corner, with propagated
       clocks. A header names the layout, corner, commit and generator. The
       views take the sign-off run's own extraction, because the flow's
       extraction uses the platform's via resistances and put port slacks up
       to 110 ps away from sign-off's.
     - ``make check-handoff-sdc`` reads each file in a fresh ``sta`` session
       with only the hand-off netlist, Liberty and SPEF, and compares every
       port group's worst setup and hold slack with the sign-off run of the
       same layout within 3 ps. It passed on the base's views in the working build
       (every group within 1.25 ps) and failed on a wrong budget. In the
       release 1.1 checkout ``make handoff`` passed for all four
       configurations, the 100 MHz grade's pin table included, and every port
       group matched sign-off within 3 ps (``runs/signoff-12.rst``). Closed.
   * - F10
     - The README gave release 1.0 a tag that the delivered repository does
       not have.
     - low
     - Each release is named by its commit on ``main``. No tag is delivered.
     - The README. Closed.
   * - F11
     - eco1's root slack fell from 1.21 to 0.77 ns against the 9.0 ns bound
       when the committed script rebuilt it, and the cause was not traced.
     - low
     - Traced in the run record of eco1: the value-matched patch copies 81
       gates from bit 5 of the root adder up and keeps the base's repaired
       lower bits, repair finds no endpoint under its margin, and the copied
       chain to ``partial[18]`` keeps its synthesis sizes (``eco1_3`` fa_1
       for fa_2, nand2_1 for nand2_4), 0.72 ns more cell delay. Wires are
       alike in both layouts. The layout script is unchanged.
     - ``make eco1-root-path`` on both layouts, the old one rebuilt at commit
       91391d3 on the same base. Closed.
   * - F12
     - ``runs/clock-tree.rst`` and ``runs/clock_tree.rst`` differed by one
       character and held different things, and ``make signoff`` rewrote the
       tracked table, which left a clean checkout modified.
     - low
     - The generated table is ``runs/clock-skew-and-leaves.rst``. The check
       writes it under ``build/``, and ``make record-clock-tree`` records it
       on purpose.
     - The clean ``make signoff`` of ``runs/signoff-11.rst`` left only
       ``runs/signoff.csv`` modified, which ``--record`` writes. Closed.
   * - F13
     - The F9 row still said that the 100 MHz grade's views fail the pin table,
       which release 1.1 fixed.
     - low
     - The row now states what the release 1.1 checkout showed.
     - The F9 row. Closed.
   * - F14
     - The flow's extraction takes the platform's via resistances (via3 and
       via4 about a ninth and a sixtieth of the kit's). Its port slacks came up
       to 110 ps away from sign-off's, and on the 100 MHz layout it reads
       +0.011 ns hold at ``out_data`` where sign-off reads +0.055 ns, so repair
       works on figures that sign-off does not see.
     - medium
     - The derivative's flow takes the kit's layer and via resistances
       (``flow/kit_rc.tcl``, from the sky130A Magic technology file, section
       extract). ``make rc-compare`` times sign-off's 20 worst setup endpoints
       at ss and hold endpoints at ff on the flow's extraction with both sets.
       The kit's values move those slacks by at most 4 ps. The flow reads setup
       89 to 305 ps and hold 7 to 11 ps below sign-off, on the safe side; the
       setup gap comes from data and clock delays, not from the vias, and is
       not traced further. The released layouts keep the platform's values, so
       that they rebuild byte for byte.
     - ``make rc-compare GRADE=compact`` against ``signoff-13-compact-b``
       (``runs/compact.rst``). The gap stays open.
   * - F15
     - The 100 MHz grade's balance steps and aims came from trial insertions
       and leave 0.014 ns under its 0.30 ns skew bound.
     - low
     - The values stand. The step of 0.26 ns is the ``clkbuf_2`` rise delay at
       ss at the slowest branch-input slew (0.255 ns at 0.224 ns and 5.35 fF in
       the kit's Liberty), the choice that never lifts a branch past the
       latest register. After the balance the skew is bounded by the step plus
       a leaf's own spread, about 0.29 ns, which is why the margin is small. A
       smaller step and a third routed round, as in the derivative, would lay
       the grade out again and need its sign-off and pins checked again; we
       kept release 1.1's signed-off layout.
     - The derivation in the plan (section Clock trunk and taps) and the
       grade's clock tree check in every ``make signoff``. The 0.014 ns margin
       stays listed.
   * - F16
     - The README was 20 kB, with its targets after the release sections and a
       29-row figure table.
     - low
     - The README holds the design, the picture, one table of targets against
       results per configuration with run and commit, what is closed and open,
       building and testing, and the tools. Per-revision figures stay in the
       integration notes and ``runs/figures.md``.
     - The README (7.5 kB). Closed.
   * - F17
     - ``.ci/run`` ended by printing a typed count, "16 passed, 0 failed", that
       no run computed.
     - low
     - The line is gone; CI ends with the output of ``make ci``.
     - ``.ci/run``. Closed.
   * - C1
     - The chosen row position was not shown to route. The south strip carries
       249 nets past bank 3 and 217 past bank 4 against 199 met3 tracks, and the
       runs on either side of the choice overflowed.
     - high
     - The plan states the routed result: one gcell edge over at the south
       mouth of channel 4-5 (usage 17 against 16), closed by detailed routing
       with no violations. Holding the tree and broadcast registers in their
       channels was not tried.
     - ``compact-6`` and ``signoff-13-compact-b`` (routing and DRC pass). The
       edge over stays listed.
   * - C2
     - The 300 free met1 tracks subtract only the rails, not cell pins and
       local nets.
     - medium
     - The plan says so and relies on the global router's capacity, which
       counts pin blockage.
     - ``compact-6`` global route. Closed.
   * - C3
     - The stacked vias from the rails to each met4 strap cut two of every four
       met3 tracks, so only about half of a strip's met3 tracks run straight
       past a bank.
     - medium
     - The plan says so. The router's capacity includes the via stacks, and
       the congestion map shows no overflow at the strap columns.
     - ``compact-6`` global route. Closed.
   * - C4
     - "Either" nets are counted by column, so a mouth's own load can exceed
       the even share (up to 118% at channel 6-7 if all its either nets need
       the south mouth).
     - medium
     - The plan says so. The routed usage of the worst bank channel stands in
       the figures.
     - ``make figures`` (usage in the worst bank channel). Open as a count.
   * - C5
     - Release 1.0's channel fill (42 to 54%) is above the placer's target
       density of 0.45, so channel cells could spill into the mouths and strips.
     - medium
     - Measured on the derivative: 42 to 45% in each bank channel, within the
       target.
     - ``make track-budget GRADE=compact`` on ``compact-6``. Closed.
   * - C6
     - The running maximum's profile needs more of the north strip than the
       central channel and bank 3 give, and the plan gave no slack for the
       9.0 ns root and loop bound.
     - medium
     - The profile spreads over banks 3 and 4's strips (runs/compact.rst). The
       root and loop keep 1.31 and 1.10 ns against 9.0 ns.
     - ``make root-slack GRADE=compact`` on ``compact-6``. Closed.
   * - C7
     - The balance buffer's delays were misread from the table (0.240 and
       0.262 ns for 0.233 and 0.255 ns), the overshoot in front of a tap reaches
       0.034 ns, and the skew bound should use the actual buffer delay.
     - medium
     - The plan now gives the table values, the tap case and the bound as the
       larger of step and buffer delay plus a leaf's spread.
     - Clock tree check on ``compact-6``: 0.289 ns at ss. Closed.
   * - C8
     - The 0.10 ns allowance for estimate error is below release 1.0's 0.18 ns
       per tap with wire values.
     - low
     - The derivative estimates the tree with the kit's slow extraction rules,
       as the 100 MHz grade does, and the plan says so.
     - ``compact-6`` clock balance log. Closed.
   * - C9
     - The plan gave no setup, hold, IR, DRC, LVS or antenna result and no
       insertion after balancing.
     - medium
     - A results table against every target and the mean insertion.
     - ``signoff-13-compact-b`` and the release run. Closed.
   * - C10
     - The IR scaling assumed every strap carries an equal share, while the
       strips lose more straps than the row.
     - low
     - Corrected in the plan (about 14 mV); sign-off gives 12.4 mV (0.69%).
     - ``signoff-13-compact-b``. Closed.
   * - C11
     - The met4 strap offset can put a strap inside a halo beside the macro's
       pins.
     - low
     - Kept as in the base. Detailed routing and DRC found no violation at the
       pins.
     - ``signoff-13-compact-b`` (routing, DRC). Closed.
   * - C12
     - The ``buf_12`` beside the address pins meets 0.05 ns only up to about
       10 fF and is not fixed.
     - low
     - Stated in the plan; the flow reads up to 0.08 ns at ss at these pins,
       which sign-off holds to the design-wide limit, as in release 1.0.
     - ``signoff-13-compact-b`` (electrical). Open as in release 1.0 (R8).
   * - C13
     - Equal scan chains cannot each cover an eighth of the core.
     - low
     - The plan says that the chains have equal lengths, are stitched by
       location, and have their pins moved over them.
     - The floorplan check (chain lengths 938 and 939). Closed.
   * - C14
     - The derivative cannot keep the base's netlist, since scan stitching and
       repair change it.
     - low
     - The plan says that it starts from the base's synthesized netlist and
       that its own layout netlist is proved against the RTL.
     - ``make equiv GRADE=compact`` in ``make signoff``. Closed.
   * - C15
     - The pin register regions had no size in the plan.
     - low
     - Sizes added (40 um deep, over the macro or its south-east half).
     - The plan. Closed.
   * - C16
     - A 70 um channel's density was given as 52 to 63%, where it is 50 to 63%.
     - low
     - Corrected.
     - The plan. Closed.
   * - F18
     - The settings files said that ``macro_row_shift`` is the row's distance
       north of the core's centre line, while the derivative's -20.0 puts it
       20 um south.
     - low
     - The comment now says that the value is the row's offset from the
       centre line, positive to the north and negative to the south.
     - ``flow/grade_*.tcl``. Closed.
   * - F19
     - On the derivative the flow read setup 89 to 305 ps below sign-off
       (mean 177 ps), and the gap was recorded but not traced.
     - medium
     - Traced stage by stage: the router's own extraction read small nets 8 to
       32% heavier and the clock trunks 8 to 16% lighter than sign-off's (-182
       and -10 ps on the lane path), and the final reports read the
       constraints before the parasitics (port budgets). The derivative now
       extracts with sign-off's extractor and reads the constraints after.
     - ``compact-9``: flow and sign-off both give setup +1.041 ns and hold
       +0.024 ns. Closed.
   * - F20
     - The derivative's floorplan section was written after its first five
       layout runs, so the review judged a floorplan already chosen.
     - medium
     - The spare plan was committed before the first layout with spares and
       reviewed (P1 to P18). One trial layout with spares ran while that review
       was under way; the review's findings were entered before any layout
       with spares was committed or signed off.
     - Commit order of ``doc/plan.rst`` and this table. Closed.
   * - P1
     - The timing round laid the router's extraction of the changed nets over
       sign-off's parasitics of the start layout, so moved neighbours would
       keep their old parasitics.
     - high
     - The round ranks mappings on the start layout's sign-off extraction and
       then times the whole patched layout with sign-off's own extraction at
       every corner, in both modes.
     - ``compact-eco1-4`` sign-off run (slack at every corner and mode on its
       own extraction). Closed.
   * - P2
     - eco1's gate stands about 2 um from the clock trunk at the south mouth of
       channel 4-5. An incremental route can move the trunk, and the clock
       tree item of the frozen check compares cells, places and sinks only.
     - high
     - The own DEF count lists every net whose wiring changed, and the stage
       fails if any net outside the edits changed. The scratch session with
       held nets made special is the fallback.
     - ``compact-eco1-1`` failed on a moved neighbour (``_03326_``);
       ``compact-eco1-3`` and ``-4`` change only the 4 touched nets. Closed.
   * - P3
     - A structure allow entry for ``spare_*`` would not cover the cut cell
       ``_18589_``, and would hide a spare taken into use with an input left on
       a tie.
     - high
     - No pattern entry: sign-off's structure check passed on the first layout
       with spares with no entry, and a cut cell is listed by its exact name
       only if reported. The own spare check finds unused spares' inputs on
       their ties.
     - Structure check on ``compact-7``, ``compact-9`` and ``compact-eco1-4``
       (pass, no entry). Closed.
   * - P4
     - Stitching the spares by location moves the chain ends, and the
       stitcher moves the scan pins with them, away from release 1.2's pins.
     - high
     - The derivative now reads release 1.2's pin shapes
       (``flow/pins_release_1.2_compact.tsv``), and the stitcher leaves them.
     - Floorplan check on ``compact-8`` and ``compact-9`` (90 pins at release
       1.2's) and ``make handoff`` pin table. Closed.
   * - P5
     - eco2's flag needs ``RESET_B`` on the synchronized reset and adds
       recovery and removal arcs, which the round did not time.
     - medium
     - The plan names the nearest branch of the synchronized reset, and the
       round's sign-off timing includes recovery and removal.
     - ``make compact-eco2-count`` (the flag's reset on the peak search's
       branch). No eco2 layout is made, so recovery and removal stay untimed
       for it.
   * - P6
     - eco2 was counted at about 10 gates; decoding ``beat == 0`` and
       ``edge_speed`` anew takes up to 17 two-input gates more.
     - medium
     - The plan gives up to about 23 gates for eco2, and the record counts it
       from the netlists.
     - ``make compact-eco2-count``: 12 spares. Closed.
   * - P7
     - "7 clusters and 112 spares within 300 um of eco1's gate" did not follow
       from the pattern; about 4 or 5 do.
     - medium
     - The record measures the clusters within 300 um from the placed layout.
     - ``checks/spares.py --near`` on ``compact-9``: 4 clusters. Closed.
   * - P8
     - Channel clusters at a third and two thirds of the row reach only 222 um,
       and end-region cells lay beyond 300 um of any cluster.
     - medium
     - Clusters at a quarter and three quarters of the row, in the bank
       channels and in both end regions (58 clusters).
     - ``compact-9``: no logic cell more than 254 um from a cluster. Closed.
   * - P9
     - The hold mend gave no delays and did not recheck the endpoint's setup
       after the detour.
     - medium
     - Delays from the kit's Liberty (``dlygate4sd3_1`` 0.39 ns at ff, 1.07 ns
       at ss; ``buf_2`` 0.09 and 0.19 ns) and a setup check after each mend.
     - Not exercised: ``compact-eco1-4`` met hold (+0.024 ns at ff) with no
       mend.
   * - P10
     - A strip cluster can land in front of a channel mouth, among the busiest
       gcells, and inserting spares moves the dense centre's cells.
     - medium
     - Strip clusters move 40 um beside a mouth, and the derivative with spares
       is signed off against every target again.
     - ``compact-9`` sign-off: SIGNOFF PASS. Closed.
   * - P11
     - No equivalence, structure or simulation step after the change, and no
       rule for unmatched spare registers.
     - medium
     - The revision runs equivalence against the eco1 netlist, the RTL check,
       structure, the eco1 bench, scan shift and the four-state check. Spare
       flops reach only scan inputs and passed sign-off's equivalence and RTL
       checks unmatched.
     - ``compact-7`` (equiv, rtl pass), ``compact-eco1-4`` sign-off and own
       checks. Closed.
   * - P12
     - The plan said the tester's patterns stay; capture responses change, and
       unused spare gates are untestable.
     - medium
     - Stated: shift patterns stay, capture patterns are generated again after
       a change, spare gates count as untestable faults.
     - The plan. Closed.
   * - P13
     - Held layers, antenna mending and fill were not consistent, and the
       layers below met1 went unnamed.
     - medium
     - met4 and via3 always held; li1 and mcon change with any new pin
       connection; antennas only by the router's jumpers or a split through a
       spare buffer; the flow uses no metal fill.
     - ``compact-eco1-3`` and ``-4``: met4 and via3 unchanged. Closed.
   * - P14
     - The 1% limit's denominator was not fixed.
     - low
     - Placed cells as sign-off counts them, spares and tie cells included.
     - ``runs/compact-spares.rst``: 2 of 29,257 cells. Closed.
   * - P15
     - The spare count came from a pitch, with the reserve asserted.
     - medium
     - The plan derives the reserve per region from both pending changes.
     - The plan's results. Closed.
   * - P16
     - "Every spare input is tied" was untrue for the flops' clock and scan
       pins, and the flops are not dont_touch.
     - low
     - Worded as every functional input; a resized spare flop stays usable,
       and the own check counts kinds by their base name.
     - ``checks/spares.py``. Closed.
   * - P17
     - The three eco1 mappings drew on the same cluster and route.
     - low
     - The ``mux2`` mapping is taken from the nearest channel cluster.
     - ``compact-eco1-mux2`` (cluster 49) and ``compact-eco1-nor2-inv``
       (cluster 31), both routed with met4 held. Closed.
   * - P18
     - Tying the cut cell's inputs to a LO net 120 um away added a changed net.
     - low
     - Inputs move to a tie only within 25 um, and otherwise stay on their
       nets.
     - ``compact-eco1-3`` and ``-4`` (4 nets rerouted, met4 unchanged).
       Closed.
   * - F21
     - The derivative's hold slack at ff fell from +0.039 to +0.024 ns, and the
       cause of the 0.19 ns between launch and capture on its three worst paths
       (``u_ingress.g_staged[26].row_data`` into ``u_ingress.active_table``)
       was not traced.
     - low
     - Traced (``runs/f21-hold-skew.rst``): the staged rows' gates hang on taps
       3 and 5 and the active table's gate on tap 4, so the pair shares only
       0.300 ns of clock. 0.055 ns of real skew and 0.108 ns of derate on the
       unshared branches make the gap, and the routed balance buffer in the
       capture branch is its largest step. The base keeps every ingress gate on
       tap 4 and shares 0.753 ns. The low-power revision keeps the base's
       floorplan and taps.
     - ``lp-a4`` at ff on sign-off's extraction: the same pair shares 0.74 ns
       of clock down to a tap-4 leaf with 0.038 ns of real skew; on the kept
       ``lp-a5`` it is captured 0.004 ns before launch, and the worst hold paths
       are scan paths between profile entries at +0.050 ns
       (``runs/f21-hold-skew.rst``). The derivative keeps its tree. Closed for
       the revision.
   * - F22
     - The lookup procedures were copied between ``flow/eco_metal.tcl`` and
       ``flow/eco.tcl``.
     - low
     - One copy in ``flow/eco_lookup.tcl``, sourced by both.
     - The six released layouts rebuild byte for byte. Open until the clean
       sign-off run.
   * - F23
     - Every configuration's power was recorded as one figure, so nothing
       showed where it goes.
     - medium
     - ``make power-breakdown`` (``scripts/power_breakdown.py``) splits a
       sign-off run's power by group, unit, cell kind and clock gate, and make
       figures adds the main lines for every configuration.
     - ``runs/power-breakdown.rst`` on ``signoff-16-base``; the figures of the
       clean sign-off run. Open until that run.
   * - L1
     - The slope gate opened only on a new speed. After a reset, or a slope
       packet taken while the sequencer idles at speed 0, the next region's
       speed-0 lines would read a stale or unknown slope.
     - high
     - The centre gate opens at the start of every region and on every speed
       advance, the channel copies one edge later from their own flops, which
       a reset clears. The table can change only while no region runs.
     - The ``$past`` slope assertions in every bench run of the revision, and a
       mutant without the start term (``runs/held-values.rst``).
   * - L2
     - With every lever at the top of its estimate the revision reaches about
       114 mW, and 115 to 116 mW realistically, while the plan did not say so.
       The tree trial also counted leaves that the new gates already stop.
     - high
     - The plan now states the expected miss before any layout and takes the
       overlap out of the tree's estimate. Gating the SRAM clocks, which the
       review proposed, is rejected: the clocking section keeps them
       free-running and the specification takes each SRAM at full read rate.
       That rejection was wrong and is withdrawn in release 1.5 (F25).
     - The revision's sign-off runs, with each lever against its estimate.
   * - L3
     - A gate that opens exactly on the running maximum's load would put the
       loop's compare on the gate's enable, whose clock is 0.5 to 1 ns earlier;
       a gate on the line end opens every second edge, so the estimate was high.
     - medium
     - The gates open on the half-line valid and the line end, each register
       keeps its own load enable, and the estimate is 0.11 mW for these groups.
     - The loop's slack against 9.0 ns on the revision's layout.
   * - L4
     - The power recovery could downsize the tree root and the running-maximum
       loop past their 9.0 ns bounds, and the tree's acceptance ignored the
       skew limit.
     - medium
     - The bounds stand in the constraints as maximum delays, which the
       recovery reads. Both slacks are reported, and the tree stands only with
       the flop skew within 3% of the period.
     - ``make root-slack GRADE=lp`` and the clock tree check on the revision.
   * - L5
     - The new gates' test enable is on ``scan_en``, while the revision's
       targets name the test mode; in capture a gate on ``scan_en`` follows its
       enable.
     - medium
     - None. The test enable stays on ``scan_en``, as for the base's 107 gates:
       it opens every gate while the chains shift in the test mode, and in
       capture the enables are tested. A test enable on ``test_mode`` would
       hold every gate open in capture and leave that logic untested.
     - The scan shift simulation through all 8 chains and the four-state run.
   * - L6
     - The beat gate's enable started at ``in_valid``, whose budget is 6.84 ns
       with the uncertainty, less the gate's earlier clock and setup.
     - low
     - The beat gate opens on registered state (``in_ready``, the payload
       state and a displacement packet), and the registers load on every open
       edge as in the base.
     - Setup from ``in_valid`` at ss in the revision's sign-off.
   * - L7
     - A gate tied open reloads as the base does, so no assertion or
       comparison catches it.
     - medium
     - The mutant check replaces a mutant that a proof shows changes no output,
       which covers a gate held open. A gate duty check on the workload run
       bounds each new gate's open share instead.
     - ``checks/gate_duty.py`` on the revision's sign-off run.
   * - F24
     - The committed pictures of the low-power revision (``runs/route_lp.png``,
       ``runs/clock_tree_lp.png``) showed ``lp-a3``'s layout (DEF a62aa921),
       not the kept ``lp-a5``.
     - low
     - Both pictures are made again from the kept layout ``lp-b1`` (DEF
       5d516624), and each names its DEF's sum in its comment.
     - ``make routed-picture-lp clock-pictures`` on ``lp-b1``.
   * - F25
     - The plan rejected gating the SRAM clocks because the clocking section
       keeps them free-running and the specification takes each SRAM at full
       read rate. The clocking section is the project's own, and a gated port
       reads on exactly the base's edges, so 37.16 mW of clock-pin charge was
       left untouched.
     - high
     - Item 5 and L2 are corrected, and the plan's section on SRAM clock gates
       sets one gate per macro clock pin, after a measurement of each port's
       selected edges and a review (G1 to G9).
     - ``runs/sram-port-activity.rst``; ``lp-b1`` at 110.37 mW
       (``runs/lp-sram-gates.rst``).
   * - F26
     - The power recovery resized no cell on ``lp-1``, while the setup repair
       before it had upsized 2,485 cells on paths that met, and the plan had
       counted about 1 mW from it.
     - medium
     - Traced: the recovery reruns the setup repair's steps toward its margin
       and keeps a step only while the worst slack stays at its aim, so on
       ``lp-1`` its buffering spent the slack before its sizing ran. Sizing
       alone after the setup repair on global routes gives 0.23 to 0.26 mW,
       because the upsized cells cost little power. It was built only with the
       lane operand gates in ``lp-b2`` and is not in the kept layout.
     - ``runs/f26-power-recovery.rst`` (runs ``f26-0`` to ``f26-5``).
   * - F27
     - The README gave ``_lp``'s starting utilization as 44.6% from sign-off's
       figure, while the other columns give the placement log's.
     - low
     - The README takes ``_lp``'s starting utilization from its placement log,
       as ``runs/figures.md`` does.
     - ``make figures`` on the release run.
   * - F28
     - The README and the SRAM gate record said that without the closing
       edges the gates would have saved 7.95 mW and ``lp-b1`` would have met
       the goal. No layout without them was built, and G1 makes them part of
       the macro's control.
     - low
     - Both state the 7.95 mW as an estimate from the workload's selects and
       drop the claim.
     - ``runs/lp-sram-gates.rst``; the README of release 1.6.
   * - F29
     - From ``lp-a5`` to ``lp-b1`` the logic fell by 0.29 mW, and nobody knew
       why, so the next attempt's estimate could not rest on it.
     - low
     - Traced by unit and by cell origin: ``lp-b1``'s setup repair on
       placement rebuilt 173 cones of logic (355 cells of synthesis into 263),
       mostly in the adder tree (-0.14 mW) and the lanes (-0.16 mW). It is
       layout-to-layout variation of the repair, not an effect of the gates.
     - ``runs/lp-sram-gates.rst`` (the power tables of ``signoff-17-lp`` and
       ``signoff-18-lp``).
   * - F30
     - The RTL runs started every register at zero, so ``lp-b2``'s operand
       registers without reset, which kept their power-up value while their
       gate was closed, passed every RTL run and failed only sign-off's
       gate-level runs.
     - medium
     - ``make powerup-check`` runs the testbench on the base's and the
       revision's RTL from two random draws and from all ones, in ``make ci``.
       The block's own assertions are off in these runs, because the
       held-value assertions compare with their past value before the first
       reset.
     - ``powerup-rtl-e6eb290`` fails on ``lp-b2``'s RTL (random test, both
       draws), ``powerup-rtl-released`` passes (``runs/powerup-rtl.rst``).
   * - G1
     - A gate that closes after the last access of a burst leaves the macro
       with its clock low and an active select sampled, so its word line stays
       on. Port 1's last read of a region would rest so through the result and
       the next ingress, over 2,060 edges, and each write pair of the ingress
       would rest after a write. The base never stops the macro's clock, and
       its views describe only a running clock.
     - high
     - Each gate also opens on the second idle edge after a burst, from two
       history flops per port, so the macro samples the deselect and no
       selected low phase lasts over 18 ns, less than the base's 20 ns in
       shift. The reset opens both gates. The closing edges cost 0.63 mW of
       the 7.95 mW.
     - The held-value check's closing, reset and edge assertions, with the
       no-closing and reset mutants (``make held-check``); the gated edge
       counts in ``runs/sram-port-activity.rst``.
   * - G2
     - The estimate's margin was 0.15 mW, not 0.2 mW, the upper figure could
       not be derived, and the enables, hold buffers and any closing edges
       were not counted.
     - medium
     - The estimate is stated once as 7.19 mW net with the closing edges and
       the history flops, on the macro's Liberty, which puts ``lp-b1`` about
       0.6 mW over the goal. The third attempt's levers are planned before
       ``lp-b1`` runs.
     - The sign-off power of ``lp-b1`` and ``lp-b2``, with the lever against
       its estimate.
   * - G3
     - A macro edge more than 0.111 ns later than today's would break hold on
       ``din0`` at ff, and the plan gave no delay of the gate against the copy
       it replaces, nor figures for ``web0``, ``wmask0`` or port 1.
     - low
     - The flow's hold repair at ff covers the macro pins. The record gives the
       16 arrivals, the gates' cells and the hold slack of each macro pin
       group from the sign-off run.
     - The sign-off run of ``lp-b1``, hold at ff in both modes.
   * - G4
     - The free-running copy in the held-value check takes its inputs from the
       macro's pins, so a wrong write upstream of the pins reaches both and
       the check cannot see it.
     - medium
     - None in the check, whose job is the gate: the copy shows what the
       base's macro gives on the same pins. A wrong write upstream is caught
       by the locked testbench's result comparison. The data mutant alters
       the macro's own input.
     - The ``sram-data`` mutant and the locked testbench.
   * - G5
     - With the kit's model a free-running copy sets ``dout`` unknown after
       every rising edge, so a comparison at every edge fails on a netlist,
       and the edge assertion would fire on every shift edge.
     - low
     - The check runs on RTL with the locked model only, and the edge
       assertions are off while ``scan_en`` is 1.
     - ``make held-check``.
   * - G6
     - Faults on the gates' enables and the gates themselves cannot be
       observed by scan, because each gate drives only a macro, which stays
       outside the scan model.
     - low
     - The plan says so. The functional tests cover the enables. No stuck-at
       count of the revision was made.
     - The held-value check and the locked testbench.
   * - G7
     - The plan did not say that the select pin registers are reset. Without a
       reset the enables would be unknown after power-on.
     - low
     - The pin registers and the history flops are reset, and the plan says
       so. Before a good slope table the selects follow the address logic in
       the base as well.
     - The four-state run of the revision's layout netlist.
   * - G8
     - The gate duty bound took at least 16,384 cycles of processing, where a
       region takes 128N + 35, and it catches only a gate open on almost every
       edge.
     - low
     - The bound is derived from 128N + 35 at N = 128 (88.91% for port 1).
       Port 0 has no bound below the whole run and is left out, and the plan
       names the assertion block as the real test of the enables.
     - ``make gate-duty GRADE=lp`` on the sign-off run.
   * - G9
     - The plan's clocking section still said that the SRAM clocks are not
       gated.
     - low
     - The clocking section names the revision's SRAM gates.
     - This plan.
   * - H1
     - The plan resized every ``clkbuf_16`` leaf to ``clkbuf_8``. 86 of
       ``lp-b1``'s 640 such leaves carry over 80 fF (up to 118.8 fF), where
       ``clkbuf_8`` reaches about 212 ps at tt, so about 2,500 register clock
       pins would exceed sign-off's 150 ps. The plan named the library's limit
       at ss instead.
     - high
     - Only leaves with an estimated load of 60 fF or less are resized, and
       the saving is restated at about 0.63 mW.
     - The clock tree check of ``lp-c1`` (register leaves at most 133.3 ps at
       tt, 669 resized, 118 kept), and sign-off's clock slew item.
   * - H2
     - The revision's RTL changes the base's branch of ``swe_ingress.sv``
       (``pair_second``, the writers in a generate block). The late changes and
       the derivative's metal-only change name cells of the base netlist, and
       no target compared it with its frozen sum.
     - medium
     - ``make ci`` runs ``check-base-netlist``, which compares the base's
       synthesized netlist with sum 817d8034.
     - ``check-base-netlist`` (passes at 2, 4 and 8 threads, fails on a netlist
       with one cell changed), and the released DEFs rebuilt byte for byte.
   * - H3
     - The aim rested on a global-route trial that reused ``lp-b1``'s
       placement, so it never sampled the 0.30 mW layout variation of F29, and
       the new gated nets and data nets were not priced. ``lp-b2``'s gates had
       been built far off their estimate.
     - medium
     - The range is stated with the restated leaf saving, and ``lp-c1`` is
       taken through its own layout before sign-off.
     - The sign-off power of ``lp-c1`` by group against the estimate
       (``runs/lp-c1.rst``).
   * - H4
     - The write mask is now the constant 1111, held in 32 mask registers that
       load the same value on every write.
     - low
     - The registers stay, because the synthesis keeps registers for the
       equivalence and RTL checks, and tying the pins would draw one tie cell
       and its buffers into every bank's pin region. They load only on writes,
       through the write gate.
     - The synthesis register list of ``lp-c1``.
   * - H5
     - The plan said each held register opens on its word's write edge, but
       at t = 0 it must load without a write. The interface said that each beat
       is written as it arrives.
     - low
     - Both reworded.
     - This plan and the interface specification.
   * - H6
     - The previous-sample checker loaded its copy on the RTL's own enable and
       kept its loaded flags through reset, so a wrong index or address was
       left to the testbench, and a mutant writing at t = 0 survived.
     - low
     - The checker also checks the address, data and mask of every write
       against its own copy, clears its flags at reset and at each packet, and
       three more mutants must fire it.
     - ``make held-check``.
   * - H7
     - In the first trial of the leaf resize the worst setup at global route
       fell from +1.211 to +0.930 ns, unexplained, and the root and loop slack
       were not reported.
     - low
     - Read on ``lp-c1``: +1.017 ns at global route, and the root and loop
       slack from its own check.
     - ``make root-slack GRADE=lp`` and the sign-off setup of ``lp-c1``.
   * - H8
     - The ``sdlclkp_1`` SRAM gates give the macro clock pins up to 243 ps at
       tt (120 to 124 ps on the port 1 pins, 226 to 243 ps on port 0's), beyond the macro Liberty's tables, which stop at 0.04 ns and hold
       flat, so the macro-pin hold figures do not see the slow edge.
     - low
     - The macro-pin hold figures are stated as estimates for this reason. The
       gates were not changed in this attempt. ``lp-b1`` had 119 to 259 ps.
     - The leaf table of ``lp-c1``; listed as a weak point in the README.
   * - H9
     - The levers record gave 646 and 48 leaves where the leaf table has 640
       and 42.
     - low
     - The record names the source of each count.
     - ``runs/lp-levers.rst``.
   * - E1
     - The plan gave the later clock of ``out_data[31]`` (behind the data gate) as a
       reason that its new input is safe, but a late capture clock takes hold
       margin away, and the racing path is ``u_peak.done`` through the ``and2``:
       on the edge that loads an edge peak's status word, ``done`` falls, and a
       capture clock late by more than that path would load 0.
     - medium
     - The plan lists every new endpoint with its launch points, and ``make
       compact-eco2-paths`` reads the worst hold at ``out_data[31]/D`` and the
       flag's pins at ff with the clock latencies; a spare ``dlygate4sd3_1`` of
       cluster 47 mends a miss by rewiring.
     - ``make compact-eco2-paths`` and the sign-off hold at ff of the kept layout.
   * - E2
     - The map loads existing nets (``_15965_``, the ``beat`` flops, ``done``,
       ``_28572_/Y``, ``_16410_/X``) with new routes of up to 200 um and makes a
       path from ``out_ready`` through ``_15965_`` to the flag; the plan did not
       say what those nets already carry.
     - medium
     - ``make compact-eco2-paths`` reads the worst setup through each loaded net on
       compact-eco1's and eco2's layouts, a before-and-after table.
     - ``make compact-eco2-paths``; the run record.
   * - E3
     - The capture responses of the flag and ``out_data[31]`` change, and no step
       generates the capture patterns again, while the scan check only shifts.
     - medium
     - Stated as open in the plan and the README; the shift patterns stay valid.
     - Not covered: no capture pattern generation in this flow.
   * - E4
     - The plan did not say how the proof pairs the flag register with the spare
       flop, or where the list of unused spare flops comes from.
     - low
     - The proof's copy ties only spare flops whose ``D`` is still on a cluster's
       ``LO``, read from the netlist; the pairing is stated in the run record.
     - ``make compact-eco2-equiv``.
   * - E5
     - The four-state and scan checks pass whatever the flag's ``D`` is wired to,
       and the plan did not name the cases that exercise the flag.
     - low
     - The plan names the ``edges`` and ``revision`` cases; the proof and the
       function group test the flag.
     - Sign-off's function group of ``swe_radon_compact-eco2``.
   * - E6
     - The plan said every spare drives 2 or 4, but the flag flop is an
       ``sdfrtp_1`` with three loads.
     - low
     - Corrected; its slew is read by sign-off's electrical check.
     - Sign-off's electrical group.
   * - E7
     - The plan did not give the 9.0 ns bound or the spare count against 1%.
     - low
     - 13 spares and eco1's cut cell (0.05%) against 292 cells, and ``make
       compact-eco2-root`` at 9.0 ns.
     - ``make compact-eco2-root`` and ``make compact-eco2-changes``.
   * - E8
     - The strip fallback repeats the main cone, so a miss of the cone would repeat
       in it, and its farthest gate is 274 um away.
     - low
     - The decode fallback is tried first after a miss of timing or held layers,
       the strip one after a miss of reach or congestion.
     - This plan.
   * - E9
     - The decode fallback took ``_01317_`` as ``beat[6:1] == 0`` on trust.
     - low
     - Traced on compact-eco1's DEF and written into the plan: the function holds
       for every value of ``beat``.
     - This plan; the proof of that mapping if it is laid out.
   * - E10
     - No diode can be added and met4 is held, so an antenna can only be mended
       on met1 to met3.
     - low
     - Stated; the layout stage fails on any antenna after splicing.
     - ``check_antennas`` in the layout stage and sign-off's antenna check.
   * - E11
     - The plan used ``83f07f70`` for both the snapshot and the derivative's DEF.
     - low
     - Both are one file, ``build/compact-base/final.def``; the plan names the
       references by path and sum.
     - This plan.
   * - E12
     - After reset with no slope table (status bit 19), the best speed is unknown,
       so a four-state run of the netlist loads an unknown flag and bit 31,
       while the RTL reads 0; the interface gave no exception for bit 31.
     - low
     - The eco2 interface text says the flag is undefined while bit 19 is set, as
       the best speed is.
     - The interface specification of the eco2 revisions.
   * - E13
     - The plan said ``spare_26_a21oi_2/A2`` stays on ``HI`` and counted 23 tie
       pins, but every spare gate input starts on ``LO``: that pin moves to
       ``HI``, and 24 pins leave ``LO``.
     - low
     - Corrected from the layout's list of connection edits; only the proof would
       catch ``A2`` left on ``LO``.
     - ``make compact-eco2-equiv``.
   * - E14
     - The slew mend named ``inv_4``, which inverts, and cluster 47's ``inv_4`` is
       taken by the map.
     - low
     - A far load moves behind a spare ``buf_6`` of a cluster that the map leaves
       whole.
     - This plan.
   * - E15
     - The negative proof of compact-eco2's layout netlist against the eco1 RTL
       ended with no answer on the unmatched register
       ``u_peak.edge_peak$_DFF_PP0_``, so it showed no difference in the flag's
       logic.
     - low
     - A mutant of the eco2 RTL with the flag's last-entry test at 62 is proved
       against the layout netlist with a reference whose registers pair by name.
       The proof ends with a decided difference at ``u_peak.edge_peak``, and the
       check fails on any other end.
     - ``make compact-eco2-equiv-mutant`` (a step of ``make signoff``); the run
       record "Spare cells and the metal-only revision of the derivative",
       section Negative proof of the flag. Run.
   * - X1
     - The strips' met3 budget broke the plan's own 70% rule: 153 of 181 tracks
       in the south strip (85%), 212 to 252 of 262 in the central strip (81 to
       96%). Moving the row split cannot mend it: 514 nets / 0.7 need about
       524 um of strip, and 433 um exist.
     - high
     - Each bus is given one strip by where its registers are held: a row's
       broadcast copies at the outer mouth of their channel, both trees'
       neighbour and half registers at the inner mouths. 104 / 172 / 60 nets,
       57 / 66 / 38% of met3; met1 left out of the budget.
     - ``make track-budget GRADE=x2`` at the first global placement (``x2-1``).
   * - X2
     - The text gave port ``q`` of bank ``m`` position ``m + 16q`` and the table
       the opposite port for every position.
     - medium
     - One mapping, the text's, which the RTL uses (port 0 word ``{0, t}``,
       port 1 word ``{1, t}``), with the positions of each channel.
     - The rate bench; gather mutants in ``make x2-mutants``.
   * - X3
     - The IR estimate scaled the drop with the square of the strap length, and
       the text put met5 straps over the strips only, which gives about 93 um
       of met5 per rail, not 1.26 times the base's.
     - medium
     - Straps in five bands as in the base (about 285 um per rail), 9.21 mW per
       1 KB macro from its Liberty plus 6.0 mW, and drop in proportion to
       current times length over width: about 1.0%.
     - Sign-off's ``ir`` check on the routed derivative (not yet run).
   * - X4
     - The floorplan check was to take the measured utilization as its target,
       so it could not fail on the 45 +- 2% asked for; the cells have 6% of
       margin (0.553 mm2) under 47%.
     - medium
     - The check holds 45 +- 2%; a larger figure stays a listed miss.
     - ``make check-floorplan GRADE=x2`` at the first placement.
   * - X5
     - The interface gave only the 16-lane rule (``128 N + 35``) and the plan
       only "about 8,227", so a bench written from them would expect 16,419.
     - medium
     - ``64 N + 35`` (``64 N + 24`` without a parabola) in the plan and the
       interface specification's Throughput section.
     - The rate bench: workload ``process_cycles`` 8,227.
   * - X6
     - Read with the sequencer's first register on ``E + 8``, the first read
       reaches a macro on ``E + 11``, not ``E + 12``.
     - low
     - The plan names each edge: state on ``E + 8``, centre registers
       ``E + 9``, broadcast ``E + 10``, pin registers ``E + 11``, macro
       ``E + 12``. The hazard holds either way.
     - The review case of the rate bench (``t = 126`` and ``127``).
   * - X7
     - The plan did not say where the profile write takes its speed index; an
       index taken from the line's tag loses speeds when every line is the
       first and last of its speed.
     - low
     - Stated: the base's speed counter, which advances with the write flag.
     - The edges case (one start time) on the rate bench; loop mutants.
   * - X8
     - The spine of 670 um was given 0.3 ns; at the plan's own wire rate it is
       about 0.5 ns, 58% of the 0.36 ns skew bound before balance.
     - low
     - 0.5 ns, about two ``clkbuf_2`` steps in front of each south tap.
     - The clock tree stage's tap balance (not yet run).
   * - X9
     - The plan said nothing of a reset in mid-region: a line in flight could
       start a profile write and a result after the reset ends.
     - low
     - Every valid bit of the pipeline is reset (listed in the plan); the north
       root is read only beside the south tree's tags.
     - A reset during the last lines at the derivative's rate in its own case
       (rate bench).
   * - X10
     - The rows' y were die coordinates beside core heights, so the north strip
       read 104.87 um.
     - low
     - Labelled as die y.
     - This plan.
   * - X11
     - Eight bars per row for four, south pins from 227 for 226.44 um, east
       ``addr1`` bits 414 to 416 for 413.44 to 415.86 um, the central
       channel's own lanes left out, and 1,024 of headroom for 1,023.
     - low
     - Corrected.
     - This plan.
   * - X12
     - The plan did not say how the released DEFs rebuild byte for byte with
       shared scripts changed, nor name the equivalence proof seen failing on
       a mutant of the derivative.
     - low
     - Both added to the plan's checks.
     - Floorplan and placement DEFs of the released grades against release
       1.7's before the first layout; ``make x2-equiv-mutant``.
   * - X13
     - The locked bench holds ``in_ready`` low for 128 edges a start time and
       the committed cases give the 16-lane ``process_cycles``. On the
       derivative, whose result comes at ``64 N + 35``, all 12 runs stop on
       "in_ready high during processing" (``signoff run --only bench``,
       0 of 12).
     - high
     - None in the design: the locked bench fixes the base's rate. It stays a
       listed miss; a copy with the derivative's three rate figures
       (``scripts/rate_bench.py``) checks the function bit for bit.
     - ``signoff/pending``; ``make x2-bench``.
