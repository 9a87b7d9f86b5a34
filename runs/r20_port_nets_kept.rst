r20: input port nets kept from repair at placement (failed, taken back)
======================================================================

r19's second run left two token inputs, ``tok_data[176]`` and
``tok_data[335]``, meeting logic with no buffer between, which sign-off's
electrical check fails. Hold repair had put a buffer on each port's own net
beside the port buffer, and a later setup repair moved a load off the port
buffer onto that net. This run tried to stop that where it starts: the
placement script set every input port's net ``dont_touch`` after buffering
the ports, so that no repair could add a load to it.

Run at aac9932 with that change in ``flow/top/place.tcl`` and r19's other
settings, to GDS, then ``make retime`` for flat timing at 833 ps.

.. code-block:: text

   top, final stage, setup at SS     -22.7 ps   (r19 second run: +4.3)
   flat, endpoints below zero at FF   296       (r19 second run: 1)
   worst flat hold                    -9.9 ps   issue outputs of u_slice2

With the port nets fixed, the repairs could no longer size or buffer the
first stage behind each port, so they worked further in. Setup failed on the
lookup responses, whose top side reached 640 ps against the slice's 630 ps
share, and the die's issue outputs lost the hold buffers that they had taken
on the port nets, so 296 issue-output endpoints failed hold at FF.

Decision: taken back. The port nets stay free through placement, the clock
tree and routing, and the routed-layout ECO mends a port that meets logic
directly and keeps the input nets out of its own repair (r21).
