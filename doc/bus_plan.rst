Bus plan
========

Three wide buses run the length of the column over the macro columns, which
block M1 to M4. Registers sit only where the latency bounds allow them, and
the layout adds repeaters in the gaps between the lanes' macro rows, about
73 um apart. This plan gives each bus's layers, stations, repeaters, routed
worst slack and the latency that the top-level testbench measures.

.. list-table::
   :header-rows: 1

   * - Bus
     - Width
     - Route
     - Registers (stations)
     - Latency bound
     - Latency measured
   * - feedthrough
     - 257 (``ft_in_valid``, ``ft_in_data``)
     - north edge to south edge over the macro columns, on the signal layers M2 to M7
     - north port register in lane 0's channel, south port register in lane 5's channel
     - 3 cycles pin to pin
     - 2 cycles (``FIGURE ft_latency 2``, ``test=directed``)
   * - window trunk
     - 262 up (``win_valid``, ``win_hdr``, ``win_lane``, ``win_data``), 6 credits down
     - south port register to every lane's intake register, on the signal layers M2 to M7
     - south port register, then each lane's intake register one cycle later; the credits return through a south port register
     - 4 cycles from the south pin to the farthest lane's first buffer write
     - 3 cycles (``FIGURE credit_latency_data 7``, which is the write latency plus 4, ``test=directed``)
   * - call gather
     - 134 (``call_valid``, ``call_lane``, ``call_hdr``, ``call_data`` and the ready)
     - each lane's station toward the hub channel at mid-height, on the signal layers M2 to M7
     - one two-entry skid buffer per lane channel; the merge and the ``call_*`` port registers in the hub channel
     - none
     - n/a

Call burst and FIFO depth
-------------------------

A lane sends a set's eight header beats as the set starts and its 32 call
beats in the last 256 cycles of the set, one every eight cycles. With all six
lanes in step, the gather carries six beats every eight cycles during the
burst, under the port's one beat a cycle, so the burst drains without
back-pressure. The header beats of all lanes (48) arrive together at set
start, when the call port is otherwise idle, and leave in 48 cycles while the
forward pass runs. Each lane's call FIFO holds 8 beats, enough for its own
headers, and the lane stalls as a whole when the FIFO is full. In the
workload run (``test=workload``) with ``call_ready`` dropped during the burst
the throughput was 1,813 calls per 1000 cycles at six lanes, 302 per lane,
against the required 250 (sign-off bench run, figure ``calls_per_kcycle``).

Routed slack
------------

Worst setup slack of each bus at the slow corner, with 5% derates, the
locked uncertainty and parasitics extracted from the ECO database of run
r16, the database of the final sign-off run (``flow/report_buses.tcl``):

.. list-table::
   :header-rows: 1

   * - Bus segment
     - Worst slack (ps)
     - Worst path
   * - feedthrough, pins to north register
     - 164.5
     - ``ft_in_data[110]`` to ``u_feedthrough.north_data[110]``
   * - feedthrough, north to south register
     - 401.2
     - ``north_data[131]`` to ``out_data[131]``
   * - feedthrough, south register to pins
     - 110.4
     - ``out_data[183]`` to ``ft_out_data[183]``
   * - window stream, pins to south register
     - 264.4
     - ``win_data[235]`` to ``u_window_trunk.lane_data[235]``
   * - window trunk, south register to intake registers
     - 129.5
     - ``lane_data[153]`` to lane 0's ``intake_data[153]``, the farthest lane
   * - credit return
     - 663.5
     - lane 0's ``credit`` to ``win_credit[0]``
   * - call gather, station to station
     - 213.8
     - within lane 5's station, ``second_valid`` to ``out_data[77]``
   * - call port registers to pins
     - 130.2
     - ``call_data[68]``

Every segment meets the clock with at least 110 ps, so neither the
feedthrough nor the trunk needs a station between its end registers. Which
layers each bus took and how many repeaters the repair placed on it was not
counted in this run.
