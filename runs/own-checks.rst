Own checks on bad inputs
========================

Every check that the project writes was run once on an input made to fail it.
The bad inputs were built under ``build/`` and are not kept. Each line below
names the check, the planted fault and what the check printed.

=============================== ============================================= ==========================================
Check                           Planted fault                                 Result
=============================== ============================================= ==========================================
Testbench (``tb/``)             RTL copy with the carried fraction dropped    every run fails, first at result 1 beat 7
Testbench                       RTL copy taking equal lines (tie rule)        ``malformed`` and ``review`` fail
Testbench                       RTL copy asserting reset asynchronously       "output changed 1.800 ns after a rising
                                                                              edge"
Testbench                       RTL copy releasing reset one stage late       "in_ready not high by the third edge"
Testbench                       RTL copy with the start delay shortened by 2  "process_cycles 16417, expected 16419"
Testbench                       ``in_ready`` rising one edge late or early    both orders reported
Model self-test                 best-speed tie rule changed to ``>=``         two tests fail, ``--check`` differs
Case check (``--check``)        one expected word edited by hand              reports the file as different
Floorplan check                 placed DEF with bank 5 turned to MXR90        orientation fails, exit 1
Floorplan check                 placed DEF with one SCD pin cut               chain count, lengths and cover fail
Floorplan check, pin positions  the 100 MHz grade's placed DEF of commit      "81 moved", exit 1
                                7071d28, pins from its own placement
Pin record (``pin-positions``)  the grade's routed DEF offered as the base    "is not the layout of release 1.0",
                                                                              exit 1, the record unchanged
Flow through placement          SDC without the ``rst_n`` lines               ``check_setup`` not clean, exit 1
Flow through placement          a constraint on ``nosuch_reg/D``              matches nothing, exit 1
Flow through placement          overlapping macros                            the macro placer refuses, exit 1
Flow through placement          ``vccd1`` left out of the global connection   8 supply pins open, exit 1
Equivalence (``make equiv``)    placed netlist with one NAND2 made a NOR2     proof fails, a difference, exit 1
Scan shift (``scan-check``)     chain 3 cut at position 400                   length and 4,373 flop readings wrong
Scan shift                      two neighbours in chain 3 swapped             caught by the flop order readings
Four-state check (``xcheck``)   RTL copy without ``out_valid``'s reset        unknown on 468 of 468 cycles
RTL bank assertion              read enable broken in an RTL copy             the assertion fires
Revision patches (``eco/``)     a hunk with a wrong context line              ``eco1-src`` fails
Revision benches                the base RTL against the eco1 cases           0 of 12 runs pass
Clock leaf choice (eco2 layout) copy of the script with a 40 ps slew bound    stops, no leaf of clk within 400 um
                                                                              qualifies, exit 1
Clock leaf summary              a leaf table line with one field              stops on the unparsed line, exit 1
Record merge                    revision with no rows in the source record    stops, nothing written, exit 1
Floorplan check, chain tracing  routed DEF of the 100 MHz grade with one      chain 5 stops at 713 flops, chain count,
                                inverter of a pair made a buffer              lengths and cover fail
Hand-off SDC check              base func ss SDC with the ``in_*`` budget     setup of the ``in_*`` group 101 ps off
(``check-handoff-sdc``)         raised by 0.1 ns                              sign-off, FAIL, exit 2
Root path report                a ``TO`` pattern that matches no pin          stops, exit 1
(``make eco1-root-path``)
=============================== ============================================= ==========================================
