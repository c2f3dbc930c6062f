Top: port buffers in their edge regions (R12b, R12c)
====================================================

R12a had left the flow's port buffers mid-die, 300 um from their pins, so
the region script now buffers the ports itself and puts each buffer into the
region of its pin edge. Two starts failed first. Holding the buffers
dont_touch stopped the placer's repair
(``[ERROR RSZ-3006] Failed to insert buffer before loads for net net2814``),
and holding the port nets stopped the scan stitching
(``[ERROR ODB-0373] Attempt to connect iterm to dont_touch net scan_in[0]``),
so the scan ports are now left free. The third start went through
(``regions: 1718 port buffers joined their edge's region``).

The buffers now sit at their pins (ch_req_data at x 653 to 659 um, cp_tag at
x 1.3 to 2.6 um), and the spine's busiest cuts fell from 85 to 87% of the
free horizontal tracks to 54 to 65%. Global route with rip-up still stops
on a saturated counter at the east edge
(``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (981, 238) usage=65535 limit=3300``),
so R12c ran without rip-up:
``Total 10815609 3188017 29.48% 90 / 42 / 174713``. That total is not
comparable with the five-round figure of R7.

=================================  ==========  ==========
figure                             R11, R12a   R12b, R12c
=================================  ==========  ==========
placed WNS at SS, before repair    -748.4 ps   -804.4 ps
placed TNS                         -333.1 ns   -46.3 ns
worst hold, ideal clocks           +11.1 ps    -61.5 ps
global-route wirelength            3.14 m      2.00 m
busiest cuts, share of free tracks 85 to 87%   54 to 65%
=================================  ==========  ==========

The 20 worst endpoints are all in channel port 8, whose tracking memory is the
westmost of the south row while its return pins are on the east edge. The
one-cycle check of a returned tag (a 32-to-1 select of the outstanding bits,
then the read enable) spans 80 um on x1 cells. The cure is to place the
return registers beside their memory, which the 720 ps input budget allows,
or to order the memories so that each faces its pins. The overflow that is
left lies along the tile edges facing the spine and in the east-end corners,
where the 129 um channel pin column reaches past the 80 um band.

Not run: timing repair at placement, the clock tree, and a global route with
rip-up that finishes. All top timing rests on the tile's placed abstract and
typical-only SRAM views, so it is an estimate.
