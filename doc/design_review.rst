Design review
=============

The plan was reviewed before design work by engineers who had no part in it and
worked concrete cases through it. Each finding below was shown with a failing
case. A second reading of the plan later added S1 to S3. The last column names
the test or run that covers the fix, and whether it has run.

================ ==================================================== ======== ================================================ ==========================================
Id               Failing case                                         Severity Fix                                              Covered by
================ ==================================================== ======== ================================================ ==========================================
R1               The last beat's samples reach banks 6 and 7 through  high     Processing starts on the 8th edge after the last  Bench run ``test=review`` (lines of the
                 two write-bus stages. A sequencer started by that             beat, once every bank writer is empty.            first speed on t = 126 and 127 of
                 beat reads port 0 on the edges of the last masked                                                               positions 24 to 31), and the assertion in
                 writes, and port 1 can read word {3, 126} as its                                                                ``swe_bank`` that no bank reads while it
                 high half is written. First-speed lines are wrong.                                                              writes
R2               Dropping the fraction in each phase: two lanes of    high     The root carries phase 0's six fraction bits     Bench run ``test=review`` (the 0.5 + 0.5
                 0.5 in different phases give 0 for an exact 1.0,              into the phase 1 sum, so the fraction is dropped pattern), and the model's self-test at 16
                 rounding each half gives 2, and the result changes            once per line. The rounding change adds 32 at    and at 8 lanes
                 with the lane count.                                          the same input.
R3               With 8 lanes a region needs 32,768 cycles of issue,  medium   The bound is 16,640 cycles at 16 lanes and       ``FIGURE process_cycles`` of the bench run
                 which fails a fixed 16,640 bound although a line              33,024 at 8; the goal follows the lane count     ``test=workload``
                 every 4 cycles is allowed.                                    chosen at the first synthesis.
R4               With the maximum reset to the most negative value    medium   The first line of each speed is loaded           Bench run ``test=review`` (all samples
                 and a strict compare, a region of all -32768 with             unconditionally; later ones replace it only      -32768, every start time inside the range)
                 s = 0 never updates, and the profile keeps a stale            when strictly greater.
                 start time.
R5               A reset at displacement beat 700 leaves the source   medium   Headers carry a 28-bit check pattern and codes   Bench runs ``test=reset_in`` (beat 700) and
                 mid-packet. Beat 701 parsed as a header can load              0x0 and 0xF are unused, so such beats are        ``test=reset_out`` (result beat 30)
                 displacement into the slope table. A reset at result          consumed to ``in_last`` and reported. The
                 beat 30 leaves the fabric without ``out_last``.               specification and integration notes require the
                                                                               fabric's receiver to be reset with the block.
R6               With rounding placed after a registered truncated    medium   Solved by R2: the change acts on the root's      Equivalence proof and sign-off run of the
                 root, the rounding change needs a bit that synthesis          carried-fraction input.                          rounding change (not run yet)
                 has removed.
R7               Under R90 the SRAM's met4 ring becomes four east-    high     met5 runs east-west, and four full-row met5      Sign-off grid, macros and ir, and the
                 west bars fenced by obstructions. Vertical met5               straps 1.6 um wide are centred on the bars and   floorplan check in CI (grid and placement
                 never meets them and a fixed-pitch met5 cannot land           joined by a macro grid.                          run, sign-off not run yet)
                 on both pairs, so no SRAM supply pin reaches the
                 grid.
R8               The SRAM's address and mask pins carry a 0.04 ns     medium   A run-time SRAM view without the limit, an SDC   Sign-off electrical and sdc (not run yet)
                 transition limit that no sky130hd cell meets at ss,           limit that a buffer beside the pin meets, and
                 so all 176 pins fail and repair stops.                        the pins listed as macro pins with the reason.
R9               Under R90 port 1's address pins wrap the macro's     medium   Port 1's address stage sits in the north strip,  CI floorplan check of pin sides and macro
                 north corners, so an address stage in the channel             port 0's under the south-east corner, and the    orientation, and placed timing of the
                 sits 0.4 to 0.6 mm from them.                                 plan lists the real pin sides.                   address paths
R10              The sign-off adds 6 mW per SRAM to the power its     low      Kept: the drop is then an upper estimate, never  Sign-off ir on every full pass (not run
                 Liberty already gives, so the analysis uses about             kinder than the assumed 6 mW. The README and     yet)
                 10.6 mW per SRAM.                                             the plan say so.
S1               Reset asserted asynchronously forces ``in_ready``    high     ``rst_n`` is synchronized for assertion as well  Bench run ``test=reset_min`` (``rst_n``
                 low at any time, inside the setup window of a                 as release, so ``in_ready`` and ``out_valid``     falling at several phases of ``clk``, with
                 displacement estimator that keeps running. It can             change only just after a rising edge. The        a check that the outputs change only after
                 skip or repeat a beat, and resetting this block               minimum reset length covers the two sync stages. a rising edge)
                 does not repair the source. Static timing does not
                 see the path.
S2               If whole met5 straps are exported as pins and taken  high     Supply pins only at the east and west ends of    Sign-off ir with the strap ends as
                 as sources, IR analysis sees no drop along met5,              the met5 straps, those ends as the only IR       sources (not run yet)
                 although the SoC reaches them only at the short               sources, and the met5 width per rail sized for
                 edges. The four ring straps alone give about 146 mV           the whole block's current before the outline
                 mid-row against 54 mV.                                        freezes.
S3               The edge-peak flag of the second late change has no  medium   The interface specification defines it: set when Bench of the second late change (an edge
                 clear condition. Sticky until reset marks every               a result's best speed is 0 or 63, cleared once   peak followed by an interior one; not
                 later good result invalid; cleared per result misses          that result's status word is sent, so each       built yet)
                 past edges for a polling host.                                result describes itself. Host firmware still
                                                                               has to approve it.
================ ==================================================== ======== ================================================ ==========================================
