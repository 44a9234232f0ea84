Integration notes
=================

``swe_radon`` is a hard block for the elastography SoC. It sits between the
displacement estimator on its south long edge and the system fabric interface
on its north long edge. These notes give what chip integration needs beyond the
interface specification.

Pins
----

================================================ ===== ====================================
Pins                                             Edge  Notes
================================================ ===== ====================================
``clk``, ``rst_n``                               south centre of the edge
``in_valid``, ``in_last``, ``in_data[31:0]``,    south facing the displacement estimator
``in_ready``
``scan_en``, ``test_mode``, ``scan_in[7:0]``     south
``out_valid``, ``out_last``, ``out_data[31:0]``, north facing the fabric interface
``out_ready``
``scan_out[7:0]``                                north
Power (``VPWR``, ``VGND``) on met5               east, at the ends of the met5 straps only
                                                 west
================================================ ===== ====================================

Signal pins are on met2 to met4 and the block routes signals on met1 to met4
only. met5 carries power, and the top may cross the block on met5 only where it
does not short the block's straps.

Clocking and port timing
------------------------

``clk`` is the only clock: 12.0 ns in functional mode and 40.0 ns for scan
shift. The port budgets count from the mean clock arrival at the block's
registers, and the block's own insertion delay is published with each run.

================================ ============================= =====================
Interface                        Outside the block             Inside the block
================================ ============================= =====================
``in_valid``, ``in_last``,       4.8 ns (input delay, max)     7.2 ns
``in_data``
``in_ready``                     4.8 ns (output delay)         7.2 ns
``out_valid``, ``out_last``,     6.0 ns (output delay)         6.0 ns
``out_data``
``out_ready``                    6.0 ns (input delay)          6.0 ns
``scan_in``, ``scan_out``        20.0 ns in shift              20.0 ns in shift
``rst_n``                        asynchronous                  12.0 ns to the
                                                               synchronizer
================================ ============================= =====================

Inputs are taken as driven by a ``sky130_fd_sc_hd__buf_4`` and outputs as
loaded by 10 fF. Hold budgets assume at least 0.2 ns outside the block on
inputs.

Reset
-----

* ``rst_n`` is asynchronous and is synchronized inside the block for assertion
  and release, so ``in_ready`` and ``out_valid`` change only just after a rising
  edge of ``clk``. Hold ``rst_n`` low for at least 4 cycles with the clock
  running.
* A reset during a result cuts the packet short without ``out_last``. The
  fabric's receiver must be reset together with the block.
* A reset during an incoming packet leaves the displacement estimator
  mid-packet. The block rejects the rest of that packet by its header check
  and reports it as a header error, so the source need not be reset.
* After a scan session, apply a reset before functional use.

Test
----

Eight scan chains run from ``scan_in[i]`` on the south edge to ``scan_out[i]``
on the north. Shift with ``scan_en = 1`` and ``test_mode = 1`` at up to 25 MHz.
``test_mode`` bypasses the reset synchronizer so that ``rst_n`` acts directly.
Both must be held at 0 in functional use. The clock gates pass the clock while
``scan_en`` is 1.

Power
-----

The block has one supply pair, ``VPWR`` and ``VGND`` at 1.8 V, with the SRAMs'
``vccd1`` and ``vssd1`` on the same nets. The SoC reaches the block only at the
ends of its met5 straps on the east and west edges, and the static IR drop is
computed from those feed points, within 3% (54 mV) per rail. The whole 3% is
this level's, so the SoC's grid must deliver the nominal supply at the strap
ends. The SRAMs are taken at 6 mW each on top of their Liberty power, which
makes the drop an upper estimate.

Models and views
----------------

The SRAM has only a typical Liberty view, so timing figures that rest on it
carry a 10% derate and are estimates. This holds for the timing models below
at every corner.

The hand-off views are built by ``make handoff`` in ``build/handoff`` from the
routed design that ``make finish gds`` leaves. They never start the layout
again, and a view is written again only when the content of its inputs has
changed. The corners are ``ss_100C_1v60``, ``tt_025C_1v80`` and
``ff_n40C_1v95``, with the maximum, nominal and minimum extraction rules.

================================ ========================================== ==========================
File                             Contents                                   Made from
================================ ========================================== ==========================
``swe_radon.gds``                the block's cell and the cells below it    merged GDS (``make gds``)
``swe_radon.lef``                abstract: size, pins with their antenna    routed database
                                 figures, and blockages
``swe_radon_<corner>.lib``       timing model of the functional mode        routed database and the
                                                                            corner's SPEF
``swe_radon.v``                  routed netlist without taps and fill       fill step
``swe_radon_<corner>.spef``      parasitics of the routed design            final reports
``swe_radon_func.sdc``,          constraints of each mode                   ``constraints/``
``swe_radon_shift.sdc``
================================ ========================================== ==========================

Each timing model is written in a session with only its own corner loaded,
because a session with several corners mixes the slow corner's timing into the
fast view and can hide hold misses at the top. The models are written from the
functional SDC without ``set_driving_cell``, so that the driver of ``clk`` is
not counted into every arc. They hold ``scan_en`` and ``test_mode`` at 0 and
carry no shift paths, so shift mode is timed at the top from the netlist and
SPEF. The abstract blocks every layer over the whole die, met5 included, so a
top that crosses the block on met5 must take the straps from the GDS. The mode
SDCs source ``/opt/signoff/sdc.tcl`` for the clock arrival that the port
budgets count from.

``make handoff`` ends with ``flow/handoff_check.py``, which fails unless every
view is present and not empty, the LEF has the die size (4,935.80 x
1,245.76 um) and every port of the netlist on the edge given under Pins, every
Liberty view has every port and a clock pin, and the fast view's
clock-to-output is below the slow view's at every output.

Late changes
------------

Two functional changes are planned on the routed database: rounding the line
sum to nearest, and the edge-peak flag in bit 31 of the status word. The flag's
definition (in the interface specification) still needs host firmware's
approval. Until the second change is delivered, bit 31 reads 0.
