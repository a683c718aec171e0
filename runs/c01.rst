c01: channel height for cells alone
===================================

Run c01 sized each channel for its logic alone, 66.9 um at 60% density plus
two halos of 7.56 um, which rounds to 83.16 um, and gave the north band the
remaining 296.82 um. It used the flow of commit 226d49b with the mouth share
raised so that the wire term dropped out, and the same netlist as run p01.

Global routing at placement found the channels' Metal5 and Metal3 overfull::

    Metal5          599954        166731           27.79%             5 /  0 / 7343

The router's summary put 14,915 tracks over the adjusted capacity on 6,471
gcell edges, with the tightest area (2462.4, 763.2) to (2491.2, 792.0) at 134%
and 4.3% of the die above 100%. Its own lines are in
``tools/logs/c01_v01_global_route.txt``.

Each channel has about 180 mouth nets, and each of its SRAMs has 348 signal
pins along the channel, so the channel's horizontal tracks, not its rows,
set its height. The floorplan now also sizes a channel so that its mouth
nets take at most 35% of its Metal3 and Metal5 tracks, which gives 124.74 um.

=============================  ===========  ===========
Figure                         c01          p01
=============================  ===========  ===========
Channel height (um)            83.16        124.74
North band (um)                296.82       213.66
Tracks over the reserve        14,915       1,077
Die over 100%                  4.3%         0.2%
Setup slack, func (ns)         +0.902       +0.646
=============================  ===========  ===========

The setup slack at placement does not separate the two. Detailed routing was
not run on either.
