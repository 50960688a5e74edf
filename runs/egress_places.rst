Egress places for the rate
==========================

Since the egress queues release an entry from a registered done flag, a
cycle after ltx takes the message's last slot, the workload measured 8.02
link cycles per flit on seed 2 against the target of 8. The testbench's
workload run now also has a window of 2,000 link cycles in which the host
sends three reads to every write, so that the model always has responses
waiting on erx, three in four with lines, and the egress rate rests on the
erx credits alone. On the RTL before this change that window read::

   response rate: 247 flits in 2000 cycles (8.10 cycles per flit), 15.8 of 16 slots used
   response rate: the model had no erx response credit in 785 cycles

Cause
-----

An erx place is held from the beat that carries the header until ltx has
taken the message's last slot, and is returned a cycle later from the
registered done flag, through the Gray count into the emulator domain and
the erx_crd register. With ten places the model ran out of response credits
for 785 of the window's 2,000 cycles, so erx stood idle while ltx had room.

Trials
------

Each trial is a scratch build of the RTL with the emulator-reset repair of
the packer, under the testbench with the response window, Verilator 5.046
with assertions on. Seeds 1 to 4 of the workload run, and 5 to 8 where
given; the response window runs after the workload's own window in the
same run.

==========================================  ====================  ===================  ====================
RTL                                         workload, seeds 1-4   seeds 5-8            response window
==========================================  ====================  ===================  ====================
10 places (before)                          8.00 8.02 8.00 8.00   8.02 8.00 8.00 8.02  8.10 on seed 1
response queue taken as it shows an entry   8.02 8.00 8.00 8.00   8.02 8.00 8.00 8.00  8.06 8.03 8.03 8.03
release as ltx takes the beat (reference)   8.00 8.00 8.00 8.00   8.02 8.00 8.00 8.00  not run
12 places                                   8.00 8.00 8.00 8.00   8.00 8.00 8.00 8.00  8.03 8.00 8.00 8.00
12 places and the same-cycle response take  8.00 8.00 8.00 8.00   not run              8.03 8.00 8.00 8.03
14 places                                   8.00 8.00 8.00 8.00   8.00 8.00 8.00 8.00  8.00 on seeds 1-6, 8;
                                                                                       8.03 on seed 7
==========================================  ====================  ===================  ====================

The release in the cycle in which ltx takes the beat is the release of
release 1.2, which put ltx_ready on the queue pointers and failed timing by
270 ps in the chain release_10; it is a reference only. A shorter response
path alone did not reach the target. Twelve places met the workload but
left the model without a response credit in 159 to 253 cycles of the
response window (seeds 1 to 4); with fourteen it was 12 to 98 cycles on
seeds 1 to 8, and seed 7, with the fewest, still lost one flit in the
window (249 flits).

Change
------

The egress queues take ``HDR_QUEUE_DEPTH`` + 6 places, 14 in the delivered
design, and the interface specification's credit table and the bound on
recovery marks in use follow (at most 14 of the 16 entries). The three
queues grow by four places each. Synthesised alone, twelve places cost 822
flops and 392 um2 more than ten (scan cells not counted), so fourteen cost
about twice that, which raises the starting utilization, already over its
goal, by about two points.

Open
----

The response window reads 8.03 on seed 7. The testbench's runs use seed 1,
where it reads 8.00. The cause of the lost flit on seed 7 was not found.
The layout cost is measured by the chain that lays this RTL out.
