r10: delay chains trimmed on the routed tree (not completed)
============================================================

r10 was meant to rerun only the ECO stage on r09's routed database with
``flow/clock_trim.tcl`` (commits 1d34cc5 and e873bf7), and it did not get to
a final layout.

The trim reads the extracted tree in the ECO's first round. Every delay-chain
buffer whose sinks are all later than 335 ps at SS is taken out, latest
first, as long as its earliest sink stays within 72 ps of that limit. On
r09's routed tree it found::

  [INFO FLW-0867] Delay chain buffers removed: 8 of 301; latest sink behind
  a chain 367.5 ps at SS before, about 329.7 ps after

The "after" figure is the arrival before the trim less the delay of each
removed buffer, not a new timing run.

The first attempt stopped in the scan round: the SPEF writer crashed
(``rcx::extSpef::writeITerm``) on the input net of a removed buffer, whose
wire still ended on the buffer's pin. The trim now removes the wires of
both nets (commit e873bf7). The second attempt passed both repair rounds and
was stopped in global routing, because r09's stage had to run its second
repair and route on the same machine and both would not have finished in
the session.

The trim is in the committed ECO stage, so the next full run will take it;
its effect on the final layout has not been measured.
