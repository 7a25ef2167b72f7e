r04: first global and detailed route
====================================

We took a snapshot of the flow at commit c6bfb1d's scripts with the RTL of
commit 56a5ee8 through synthesis, placement and the trial tree (hold repair
off, as in r02) into ``build/run2`` on 6 to 8 threads, to see routing at
full size early.

The first global route ran the flow's incremental repair, which started
repairing hold endpoint by endpoint (TNS about -96 ns, 19 buffers per 10
iterations). We stopped it and ran the route again with
``SKIP_INCREMENTAL_REPAIR=1``. Global routing then finished with no
overflow::

   Layer   Resource   Demand   Usage (%)   Overflow
   M2        923427   164917     17.86%     0 / 0 / 0
   M3       1216709   203626     16.74%     0 / 0 / 0
   M4        939518   134585     14.32%     0 / 0 / 0
   M6        947565   146778     15.49%     0 / 0 / 0
   Total    6184543   731308     11.82%     0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 496724 um
   [INFO GRT-0014] Routed nets: 39049

Detailed routing took 28 minutes for its first pass, which ended with
about 9,000 violations, and 25 GB of memory. The second pass reached 40%
with 11,653 violations after another 15 minutes. We stopped it there: the
database had no hold repair, and r03 had by then replaced its clock tree,
so a finished route of it would not have served sign-off.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - global route
     - 0 overflow, 11.8% of resources used, 496,724 um
   * - detailed route, pass 0
     - 28 min, about 9,000 violations
   * - detailed route, pass 1
     - stopped at 40% (11,653 violations)

Nothing was routed to the end, so no DRC, extraction, IR drop or sign-off
timing came from this run. The next full run starts from r03's tree with
hold repaired; from this run we expect well over an hour of detailed routing on 8
threads at this size.
