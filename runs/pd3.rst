pd3 and pd4: port buffers and the reset synchronizers' removal
==============================================================

pd3 buffered every partition output whose net also feeds logic inside, such
as ``scan_out[1]``, the last flop of the ring chain, and every input. The
partition then passed every sign-off check but the record of its figures:
setup +14.8 ps at SS, hold +17.0 ps at FF, utilization 46.2%.

At the top, shift mode missed removal at both reset synchronizers by 31.1 ps
at SS and 26.9 ps at FF. In shift mode ``rst_n`` and ``ring_rst_n`` reach the
synchronizers' reset pins directly, but the functional constraints false-path
their hold, so repair never saw those paths. The top's ECO stage now puts two
delay cells (HB4xp67 and HB1xp67) in front of each synchronizer's reset pins.
pd4 then met all 45 slack items at the top: setup +35.4 ps, hold +17.5 ps,
with the partitions timed by their views. The top's 101 unlisted crossings
were settled by seven entries in its sign-off configuration.
