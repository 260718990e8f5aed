Top ECO
=======

The top's scripted ECO (``make array-eco``, ``flow/scripts/array_eco_*.tcl``)
works on a copy of the routed top in the variant ``eco``. It was run whole on
the routed top of the third pass (top-6, old outline), to try the stage
before a top of the new outline is routed. It took 45 min 25 s, of which
detailed routing and the antenna rounds took about 39 min.

Stage
-----

* The routed top is extracted by ``eco_extract.tcl`` (its SPEFs matched
  sign-off's apart from the date line).
* A session with only the slow corner loaded takes off the fillers and the
  fence of the channel between the tile rows, buffers the scan ports that
  left straight from a flop, takes out the flow's hold cells on paths that
  miss setup, and runs up to three passes of ``repair_design`` (with
  ``test_mode`` freed), a buffer beside any pin still over its limit, and
  setup repair, each legalized with the top's wrapper and the untouched
  cells locked.
* Hold is repaired in a session with only the fast corner loaded, then in
  one with only the slow corner, because with both loaded ``clk_axil``
  takes the slow corner's latency up to its divider at the fast corner too.
* The route session (eight threads) routes the changed nets, then runs up
  to four antenna rounds: ``repair_antennas`` with the placed cells locked,
  legalization by the top's wrapper where it stops on DPL-0036, a diode
  beside each violating pin that got none, and on a second violation a diode
  beside every gate of the net with its buffer sized up.

Result on top-6
---------------

From the stage's logs::

    eco start        slow setup  -0.943 ns (TNS  -37.883, 110 endpoints)
    eco start        slew 121, capacitance 54, fanout 3
    eco legalized_2  slow setup  -0.499 ns (TNS   -1.205, 6 endpoints)
    eco start        fast hold -0.155 ns (6 endpoints), then 12 hold buffers, hold 0.052 ns
    eco antenna round 1: 165 nets over the ratio (308 diodes)
    eco antenna round 2:  39 nets (131 diodes)
    eco antenna round 3:  10 nets (29 diodes)
    eco antenna round 4:   0 nets

Sign-off of the result, ``--only antenna,slack,electrical`` with a copy of
the configuration pointed at the variant:

.. list-table::
   :header-rows: 1

   * - check
     - top-6
     - after the ECO
   * - setup, func, slow
     - -0.943 ns, 103 endpoints
     - -0.339 ns, 5 endpoints
   * - recovery, func, slow
     - -0.066 ns, 7 endpoints
     - +0.727 ns
   * - hold, func, fast
     - -0.017 ns, 3 endpoints
     - +0.014 ns
   * - slew pins, slow
     - 121
     - 4
   * - capacitance pins, slow
     - 54
     - 1
   * - antenna
     - 138 nets
     - 0

What stayed open:

* Setup on five endpoints from the west corner-turn SRAM's ``B_DOUT`` to
  ``sram_out[0][*]``, worst -0.339 ns. The ECO buffered ``B_DOUT`` for the
  SRAM's 64 fF output limit, ahead of a 0.47 pF wire to the register, and
  made these paths worse.
* Four slew pins on two clamp nets of the east tiles (5.09 ns against
  2.507 ns), which may take no buffer. Clamps beside the pins, as the new
  outline's placement has them, end this.
* One capacitance pin (``place17276/X``, 613.6 fF against 600) on a net
  that the router lengthened while it routed around the ECO's changes.
* A trial with 20% slew and capacitance margins gave 17 slew pins, because
  rebuffered long nets detoured, so the margins stay at 10%.

Not run on the result: drc, lvs, routing, clocks, ir and power, and the
flat checks. The flow's own final report shows hold misses because it loads
both corners; it is not sign-off's figure.
