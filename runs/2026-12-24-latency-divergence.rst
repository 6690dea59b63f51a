Latency probe: why the RTL and netlist runs part
================================================

``make check-latency`` runs the latency probe on the RTL and on the final
netlist, and both print the same figures. The rest of their output differs
(Bus plan, section Latency): the largest gather latency of lanes 0, 1 and 5
and the number of feedthrough beats seen. We traced the handshake between
``hclk`` and ``core_clk`` in both runs to find out why.

What was run
------------

The netlist is r18's, written from its ECO database by
``checks/write_netlist.tcl`` (SHA-256 ``7b7e3a5f2c567e1a``). Both runs used
the commands of ``check-latency`` (``test=directed``, seed 1, ``core_clk``
at 0.909 ns, the netlist with the kit's cell models and ``-nospecify``),
with a second top module beside ``latency_probe`` that prints the request,
the acknowledge and both stages of their synchronizers on every change::

    module sync_trace;
      logic request, request_first, request_seen;
      logic acknowledge, acknowledge_first, acknowledge_seen;
      // RTL: latency_probe.bench.dut.u_control_hub.request and so on
      // netlist: the inverted QN of u_ahb_slave.request$_DFFE_PP_,
      // u_request_sync.first_stage$_DFF_P_ and so on
      always @(request or request_first or request_seen or
               acknowledge or acknowledge_first or acknowledge_seen)
        $display("TRACE %0.3f ns ...", $realtime, ...);
    endmodule

Both runs passed and gave the figures of the bus plan: the gather latencies
of lanes 0, 1 and 5 reach 15, 8 and 23 cycles on the RTL and 25, 11 and 26
on the netlist, and the RTL run saw 43,012 feedthrough beats against 43,348.

What differs
------------

Every register output of the netlist moves 50 ps after its clock edge,
because ``checks/cell_models.py`` gives the kit's register models a
clock-to-output delay of 0.05 ns (``--output-delay``). On the RTL the same
output moves at the edge itself. Apart from this offset both runs go through
the first core access (request at 70.3 ns, acknowledge dropped at 88.7 ns)
and the second one alike, up to the fall of the second acknowledge:

.. list-table::
   :header-rows: 1

   * - Event
     - RTL (ns)
     - Netlist (ns)
   * - ``core_clk`` rises, ``acknowledge`` falls
     - 112.307
     - 112.357
   * - ``hclk`` rises
     - 112.317
     - 112.317
   * - ``u_acknowledge_sync.first_stage`` falls
     - 112.317
     - 114.367
   * - ``acknowledge_seen`` falls
     - 114.317
     - 116.367
   * - next ``request`` rises
     - 116.317
     - 118.367

The ``core_clk`` edge that drops the acknowledge comes 10 ps before an
``hclk`` edge. On the RTL the acknowledge has already fallen when ``hclk``
rises, so the first stage takes the new level at once. On the netlist it
falls 40 ps after that ``hclk`` edge, and the first stage takes it at the
next one, one ``hclk`` cycle (2 ns) later. The slave then starts its next
request one cycle later, and every later access of the bench is shifted.

The bench draws the feedthrough data and valid bits from its random stream
on every core cycle, between the draws for the windows and tables, and it
waits for each AHB access to end. Once an access ends one ``hclk`` cycle
later, the two runs draw different windows and tables and run for a
different number of cycles, so the gather traffic and the count of
feedthrough beats differ from there on. The latencies that the probe
compares (feedthrough, credits, window writes and the least gather latency
of each lane) do not depend on this, which is why the figures agree.

Because 909 and 2000 ps have no common factor, the ``core_clk`` edges fall
at every picosecond offset from the ``hclk`` edges in turn. About one
``core_clk`` edge in 40 comes less than 50 ps before an ``hclk`` edge, and
about one ``hclk`` edge in 18 less than 50 ps before a ``core_clk`` edge, so
a handshake level that changes at such an edge is taken one receiving cycle
later on the netlist.

Cross-check
-----------

We ran the netlist again with cell models written with
``--output-delay 0.001``. The models' time precision is 10 ps, so this
rounds to no delay, and the register outputs move in a later delta of the
edge's time step as on the RTL. That run matched the RTL run in every line
that it printed (15, 8 and 23 cycles, 43,012 beats) and in all 3,995
handshake events traced after 60 ns, each at the same time. With
``--output-delay 0.005``, which rounds to 10 ps, the acknowledge of the
table above falls exactly at the ``hclk`` edge, and that run gave a third
set of figures (23, 11 and 22 cycles, 43,172 beats).

Verdict
-------

This is a matter of the simulation, not a fault of the design. The two runs
model a different clock-to-output delay (none on the RTL, 50 ps on the
netlist), and the edges of the two clocks come within 10 ps of each other.
Either outcome is what a two-stage synchronizer may do in silicon when its
input changes that close to the sampling edge. The four-phase handshake
holds each level until the other side answers, so a level taken one cycle
later only makes the access one ``hclk`` cycle longer, within the "about 6
``hclk`` cycles of wait states" that the interface specification gives
(Interface of antshrike-bc, section AHB-Lite slave). No change was made to
the RTL, the bench or the check.

Not checked
-----------

* Only the first divergence was traced edge by edge. The later ones were
  not looked at one by one. The run with zero-delay register outputs, which
  agreed with the RTL, points to the same delay for all of them.
* The trace stopped after 4,000 changes of the six signals (7.8 us of the
  run). The rest of the run was compared only through the probe's and the
  bench's printed lines.
* The netlist run was not repeated with the clock tree's own delays
  (``-nospecify`` stays), nor at 0.800 ns.
* The check still compares only the figures, so a real difference in the
  gather maxima or in the length of the run would pass it.
