ECO trial at a shorter clock
============================

The routed partition met every limit, so the ECO stage copied it unchanged,
and its repair branch had not run. We ran the same script on a copy of the
routed database with the clock shortened to 12.2 ns in a scratch SDC, which
left two endpoints failing setup. The copy was not kept.

The round removed the fillers, resized three cells, added seven hold
buffers, routed the 30 changed nets again and put the fillers back, in 4.5 s.

::

   ECO: setup -0.154 ns, hold 0.083 ns, 0 limit misses
   [INFO RSZ-0051] Resized 3 instances: 2 up, 0 up match, 1 down, 0 VT
   ECO: 30 nets changed
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

==============  ==============  ===============
Run             Setup WNS (ns)  Worst hold (ns)
==============  ==============  ===============
before          -0.154          0.083
after           0.121           0.101
==============  ==============  ===============

After this trial the script repeats antenna repair and detailed routing
until no antenna violation is left, at most three times. That loop found
nothing to do here. The trial's database was not signed off.
