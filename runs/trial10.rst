Top with this stop's tree and global-route changes, trial
=========================================================

Run ``trial10`` built the top from a clean clone of commit ``d37a38f`` at
four threads up to global route, with the partition's views of run
``pass4``. Its tree stage's second session read ``cts_partitions.tcl`` of
``9c4c62d`` (up to eight slew passes), which landed while the first session
ran. The build carries these changes:

* the trunk at three times the width
* leaves of 16 registers within 40 um
* the slew pass on the leaf drivers
* the tree's buffers named apart from their nets
* slew repair on placement's estimate at global route, and 36 ps of hold
  margin into the partitions there

Placement and scan are those of run ``trial9`` (same RTL and scripts, same
result).

.. code-block:: text

   Register clock slew at SS: worst 68.6 ps, 1 pins over 60 ps
   Global route, after repair
     slow  setup WNS   -70.0 ps TNS  -14505.5 ps  hold WNS    23.6 ps TNS       0.0 ps
     fast  setup WNS   254.7 ps TNS       0.0 ps  hold WNS    12.0 ps TNS       0.0 ps
   Global route judged: setup WNS -70.0 ps, hold WNS 12.0 ps, 78 pins over the electrical limits

Setup at the end of global route is 9.3 ps better than in ``trial9``, and
hold repair with the wider margin added 236 buffers at its first round
(199 in ``trial9``). The electrical misses grew from 22 to 78 pins, all at
the spine's west end: 26 in ``u_ingress0``, 14 in ``u_ingress7``, 14 of
the ``rx`` inputs of ``u_port0`` (``rx_tdata[36]`` at 951.7 ps worst), and the
MAC clock into ``u_port1`` (``u_port1/mac_clk`` 784.6 ps,
``mac1_slice_clock_buffer/A`` 758.3 ps), a clock net that slew repair leaves
alone. No edge overflowed, and the route took 1,301.8 mm of wire. Which
change crowded the west end has not been read yet. The stage took
25 minutes.

Not run: detailed routing, extraction, flat timing, sign-off.
