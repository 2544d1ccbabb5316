Window depth 8, channels in one generate loop, a buffer at every port
=====================================================================

Three changes went in ahead of the full rebuild and the RTL freeze.

Window depth
------------

``WINDOW_DEPTH`` 9 was chosen in run r10 at 48,520 synthesized cells. The fixes of the review cases and the flush
state machines' fixed encoding (commit 5b59f29) took the count to 49,729. The flow's Yosys run (``make synth``,
``build/flow/reports/synth_stat.txt``) now gives::

   WINDOW_DEPTH 9   49,729 cells   (commit 5b59f29)
   WINDOW_DEPTH 8   48,025 cells   (12,449 um2 with the macros' Liberty area)

Each count includes the 24 macros.

The step from 9 to 8 saves 1,704 cells rather than the 1,060 of one entry, because the entry index narrows from
four bits to three. A depth of 8 comes nearest the planned 48,000 and lies inside the accepted 8 to 24. All twelve
bench runs pass at 8 (``make bench``); the workload run gives ``tx_cycles_per_flit`` 4.000 and the idle read
``read_latency`` 10, the same as at 9.

One generate loop for the four channels
---------------------------------------

The top instantiated each channel's ingress, write buffer, read queue, write window and slot stream four times by
hand, 138 lines a channel that differed only in the channel index and in channel 0's configuration outputs
(``duplicates`` row D1). They are now one ``for`` generate block, ``g_channel``, with ``CONFIG_PORT`` set for
channel 0 only and the configuration outputs of channels 1 to 3 left unread. The top went from 912 to 511 lines.
Instances are now named ``g_channel[c].u_ingress`` and so on; the database escapes the brackets
(``g_channel\[0\].u_read_queue.u_queue.u_macro``), and the flow's macro list uses that form. Synthesis then gives
47,915 cells with the 24 macros (47,891 in sign-off's count, which leaves the macros out). The logic is the same,
and ABC's mapping moved by 110 cells. All twelve bench runs pass with the same figures.

Port buffers
------------

Run r13's electrical check found 16 ports meeting logic with no buffer between: the placement-stage setup repair
had removed the buffers that earlier repair had put there. The flow now gives every port but the two clock inputs a
buffer of its own beside its pin wherever its net reaches more than one cell or a cell that is no buffer, inverter or
tie (``buffer_bare_ports`` in the flow's common script), after tie repair in detailed placement, after scan
insertion for the new scan ports, and again after the global-route repair, and every setup repair keeps buffers
(``-skip_buffer_removal``). Run on the final database of r13, the procedure added 42 buffers (the 16 request inputs,
both reset inputs, the four ready outputs and 20 read-back outputs that also feed logic inside), and a second pass
added none.
