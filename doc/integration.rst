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
carry a 10% derate and are estimates. The hand-off views (GDS, LEF, Liberty for
each corner, netlist, SPEF, SDC) are built by ``make handoff``.

Late changes
------------

Two functional changes are planned on the routed database: rounding the line
sum to nearest, and the edge-peak flag in bit 31 of the status word. The flag's
definition (in the interface specification) still needs host firmware's
approval. Until the second change is delivered, bit 31 reads 0.
