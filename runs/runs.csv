run,level,RTL,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC,cells,area (um2)
synth-1,hau_slice,RAYS_PER_SLICE 32,synthesis,0 (estimate),0,-,-,-,"34,941","6,229"
synth-2,hau_slice,RAYS_PER_SLICE 24 (eb0148f),synthesis,-76 (estimate),"-3,135",-,-,-,"29,682","6,022"
synth-3,hau_top,3272be2,synthesis,-110 (estimate),"-3,735",-,-,-,"31,482","5,537"
place-1,hau_slice,RAYS_PER_SLICE 32,global placement,+19.9,0,-,-,-,"34,941",-
place-2,hau_slice,eb0148f,global placement,+27.5,0,-,-,-,"29,682","7,117"
place-3,hau_top,3272be2 with the slice views of place-2,global placement and trial global route,-42.9,-42.9,-,"27,170",-,"31,482",-
route-1,hau_slice,"5d574fa, hold margin 25 ps",GDS,+16.3,0,+17.8 (fast),20,-,"29,678",-
route-2,hau_slice,"c4765ee, hold margin 15 ps, slew margin 30%",GDS and full sign-off,+24.6 (sign-off),0,+12.8 (sign-off),20,8,"29,678","6,607"
top-route-trial,hau_top,"015a08c, new grid",global route and trial clock trunk,-35.4,-73.9,-,32,-,"31,482",-
route-top-1,hau_top,"cc91a01 before its shift-hold block, route-2 slice views",GDS and full sign-off,+61.2 (sign-off),0,-35.3 (shift mode),15,0,"31,497","5,960"
route-3,hau_slice,"96cac81, M5 keep-out at the register files' pin edges",GDS and full sign-off,+37.0 (sign-off),0,+12.5 (sign-off),18,0,"29,678","6,656"
route-top-2,hau_top,"db6ee1d, new grid, three buffers fewer to the slices, route-3 slice views",GDS and full sign-off,+71.6 (sign-off),0,+5.3 (sign-off),35,0,"31,497","5,884"
narrow-1,hau_top_narrow,"6a3744c, ECO on route-top-2",GDS and full sign-off,+71.7 (sign-off),0,+10.3 (sign-off),0,0,"31,497","5,884"
release-1.0,hau_slice,"ba8f0e0, make signoff from a clean checkout, layout equal to route-3",GDS and release sign-off,+37.0 (sign-off),0,+12.5 (sign-off),18,0,"29,678","6,656"
release-1.0,hau_top,"ba8f0e0, make signoff from a clean checkout, layout equal to route-top-2",GDS and release sign-off,+71.6 (sign-off),0,+5.3 (sign-off),35,0,"31,497","5,884"
release-1.0,hau_top_narrow,"ba8f0e0, make signoff from a clean checkout, layout equal to narrow-1",GDS and release sign-off,+71.7 (sign-off),0,+10.3 (sign-off),0,0,"31,497","5,884"
rules-1,hau_top,"ef0cf10, design rules in synthesis too",global route (failed),-,-,-,"15,950",-,"32,411 (synthesis)",-
rules-2,hau_top,"ef0cf10, synthesis without the design rules",global route (failed),-,-,-,"17,089",-,"31,505 (synthesis)",-
rules-3,hau_top,"ef0cf10, slice outputs sized for 20 fF",global route (failed),-,-,-,"14,160",-,-,-
rules-5,hau_top,"ef0cf10, no slew repair on the global routes",GDS (flat timing failed on skew),+42.9 (flow),0,+12.0 (flow),0,0,-,-
rules-7,hau_top,"ef0cf10, slew repair on the global routes to 320 ps",global route (failed),-,-,-,"6,515",-,-,-
rules-8,hau_top,"ef0cf10, clock trunk on M6 and M7, routed first",global route (failed),-,-,-,"5,729",-,-,-
rules-10,hau_slice,"ef0cf10, routed repair and design rules",GDS and partial sign-off,+46.2 (sign-off),0,+16.3 (sign-off),0,0,"29,682 (synthesis)","6,830"
rules-10,hau_top,"ef0cf10, placement and global route repair to 320 ps, routed repair to 250 ps",GDS and partial sign-off,+53.3 (sign-off),0,+11.2 (sign-off),0,0,"31,505 (synthesis)","6,161"
rules-10,hau_top_narrow,"ef0cf10, ECO on rules-10 with the base's grid kept",GDS and partial sign-off,+53.2 (sign-off),0,+11.2 (sign-off),0,0,"31,505 (synthesis)","6,165"
release-1.0.1,hau_slice,"76a3e4d, make signoff from a clean checkout, layout equal to rules-10",GDS and release sign-off,+46.2 (sign-off),0,+16.3 (sign-off),0,0,"29,675","6,830"
release-1.0.1,hau_top,"76a3e4d, make signoff from a clean checkout, layout equal to rules-10",GDS and release sign-off,+53.3 (sign-off),0,+11.2 (sign-off),0,0,"31,497","6,161"
release-1.0.1,hau_top_narrow,"76a3e4d, make signoff from a clean checkout, layout equal to rules-10",GDS and release sign-off,+53.2 (sign-off),0,+11.2 (sign-off),0,0,"31,497","6,165"
gates-d3,hau_top,"release 1.0.1's top netlist and slice views with da2e5a5's scripts",global route,-,-,-,15,-,"31,505 (synthesis)",-
gates-e,hau_top,"8e512de, placement by wire and routability alone",GDS,+69.9 (flow),0,+11.4 (flow),11,0,"31,434 (synthesis)",-
release-1.1,hau_slice,"5c202dd, make signoff from a clean checkout, layout equal to gates-2",GDS and release sign-off,+33.9 (sign-off),0,+5.7 (sign-off),0,0,"29,727","6,616"
release-1.1,hau_top,"5c202dd, make signoff from a clean checkout, layout equal to gates-2",GDS and release sign-off,+49.4 (sign-off),0,+11.1 (sign-off),0,0,"31,426","6,108"
release-1.1,hau_top_narrow,"5c202dd, make signoff from a clean checkout, layout equal to gates-2",GDS and release sign-off,+49.4 (sign-off),0,+11.1 (sign-off),0,0,"31,426","6,108"
tree-1,hau_top,"5c202dd's RTL, four clock groups padded on estimates",GDS,-,-,-,-,-,-,-
tree-2,hau_top,"5c202dd's RTL, allowances, global route repairs setup only",GDS and flat timing,+29.6 (flat),0,+6.3 (flat FF),-,-,-,-
tree-3,hau_top,"5c202dd's RTL, trunk at twice width and spacing, one slice buffer",GDS and flat timing,-,-,-1.7 (flat FF),-,-,-,-
tree-4,hau_top,"5c202dd's RTL, inputs' hold from the earlier mean on estimates",GDS and flat timing,-,-,-0.5 (flat FF),-,-,-,-
tree-5,hau_top,"5c202dd's RTL, earlier mean on extracted wires, roots sized",GDS and flat timing,-,-,+6.3 (flat FF),-,-,-,-
tree-6,hau_top,"5c202dd's RTL, compact intake group",GDS and flat timing,-,-,+6.3 (flat FF),-,-,-,-
tree-7,hau_top,"5c202dd's RTL, repeated feeds",GDS and flat timing,-,-,+6.3 (flat FF),-,-,-,"5,719"
gates-1,hau_top,"gated RTL, the tree builder's trees below the gates",clock tree (stopped),-,-,-,-,-,-,-
gates-2,hau_top,"gated RTL, leaf drivers per gate",GDS and flat timing,+45.9 (flat),0,+6.0 (flat FF),-,-,-,-
gates-3,hau_top,"gated RTL, clock ECO on extracted wires",GDS and partial sign-off,+78.4 (sign-off),0,+3.5 (sign-off),-,-,-,"5,475"
gates-3,hau_top_narrow,"gated RTL, ECO on gates-3's base",GDS and flat timing,+62.1 (flat),0,+5.8 (flat FF),-,-,-,"5,475"
gates-4,hau_top,"packed gated registers (b8cc277), clock ECO",GDS and partial sign-off,+49.9 (sign-off),0,+9.5 (sign-off),0,1 (cut spacing),-,"5,537"
release-1.2-a,hau_top,"0e4383b, make signoff from a clean checkout",release sign-off (fail: rtl),+78.4 (sign-off),0,+3.5 (sign-off),0,0,"29,063","5,475"
release-1.2-b,hau_top,"b8cc277, make signoff from a clean checkout",release sign-off (fail: one 263 ps edge),+49.9 (sign-off),0,+9.5 (sign-off),0,0,"29,063","5,537"
limits-2,hau_top,"1ce297a, limits taken again after the re-route",GDS and partial sign-off,+49.9 (sign-off),0,+9.5 (sign-off),0,0,"29,063","5,538"
limits-2,hau_top_narrow,"1ce297a, ECO on limits-2's base",GDS and partial sign-off,+50.0 (sign-off),0,+10.7 (sign-off),0,0,"29,063","5,540"
release-1.2,hau_slice,"8a78627, make signoff from a clean checkout, layout equal to release 1.1's",GDS and release sign-off,+33.9 (sign-off),0,+5.7 (sign-off),0,0,"29,727","6,616"
release-1.2,hau_top,"8a78627, make signoff from a clean checkout, layout equal to limits-2",GDS and release sign-off,+49.9 (sign-off),0,+9.5 (sign-off),0,0,"29,063","5,538"
release-1.2,hau_top_narrow,"8a78627, make signoff from a clean checkout, layout equal to limits-2",GDS and release sign-off,+50.0 (sign-off),0,+10.7 (sign-off),0,0,"29,063","5,540"
release-1.3,hau_slice,"bd13743, make signoff from a clean checkout, spares",GDS and sign-off,+38.8 (sign-off),0,+6.2 (sign-off),0,0,"29,727","6,700"
release-1.3,hau_top,"bd13743, make signoff from a clean checkout, spares",GDS and sign-off,+55.7 (sign-off),0,+7.6 (sign-off),0,0,"29,063","5,605"
release-1.3,hau_top_narrow,"bd13743, make signoff from a clean checkout, spares",GDS and sign-off,+57.7 (sign-off),0,+7.6 (sign-off),0,0,"29,063","5,605"
release-1.3,hau_top_metal,"bd13743, metal-only change on the narrow outline",GDS and sign-off (OPEN: held masks),+18.1 (sign-off),0,+7.6 (sign-off),0,0,"29,101","5,605"
release-1.4,hau_slice,"6115043, make signoff from a clean checkout, layout equal to release 1.3",GDS and sign-off,+38.8 (sign-off),0,+6.2 (sign-off),0,0,"29,727","6,700"
release-1.4,hau_top,"6115043, make signoff from a clean checkout, layout equal to release 1.3",GDS and sign-off (OPEN: slice goal),+55.7 (sign-off),0,+7.6 (sign-off),0,0,"29,063","5,605"
release-1.4,hau_top_narrow,"6115043, make signoff from a clean checkout, layout equal to release 1.3",GDS and sign-off (OPEN: slice goal),+57.7 (sign-off),0,+7.6 (sign-off),0,0,"29,063","5,605"
release-1.4,hau_top_metal,"6115043, metal-only change on the narrow outline, busy bins","GDS and sign-off (FAIL: slew on the core reset net; OPEN: held masks, slice goal)",+25.8 (sign-off),0,+7.6 (sign-off),0,0,"29,150","5,605"
release-1.4-2,hau_slice,"5d34df7, make signoff from a clean checkout, layout equal to release 1.3",GDS and sign-off,+38.8 (sign-off),0,+6.2 (sign-off),0,0,"29,727","6,700"
release-1.4-2,hau_top,"5d34df7, make signoff from a clean checkout, layout equal to release 1.3",GDS and sign-off (OPEN: slice goal),+55.7 (sign-off),0,+7.6 (sign-off),0,0,"29,063","5,605"
release-1.4-2,hau_top_narrow,"5d34df7, make signoff from a clean checkout, layout equal to release 1.3",GDS and sign-off (OPEN: slice goal),+57.7 (sign-off),0,+7.6 (sign-off),0,0,"29,063","5,605"
release-1.4-2,hau_top_metal,"5d34df7, metal-only change on the narrow outline, busy bins cleared from the buffered reset","GDS and sign-off (OPEN: held masks, slice goal)",+26.6 (sign-off),0,+7.6 (sign-off),0,0,"29,150","5,605"
six-busy-eco-a,hau_top_metal,"six busy bins, pair A's OR from the OR2 of cluster c029",metal ECO (flow timing; 12 nets from V4 up),+0.9,0,+7.6,0,0,"29,158","5,605"
six-busy-eco-b,hau_top_metal,"six busy bins, pair A's OR from two XNOR2 (0d7fcb8)",metal ECO (flow timing; 12 nets from V4 up),+2.6,0,+7.6,0,0,"29,158","5,605"
six-busy-eco-c,hau_top_metal,"as six-busy-eco-b, the AND2 of at most two pairs in cluster c047",metal ECO (flow timing; 15 nets from V4 up),+1.7,0,+7.6,0,0,"29,158","5,605"
six-busy-1,hau_top_metal,"0d7fcb8, six busy bins, in the working build",GDS and sign-off (FAIL: levels with no whole slice run in the build; goals with a stale pending row),+25.1 (sign-off),0,+7.6 (sign-off),0,0,"29,158","5,605"
six-busy-2,hau_slice,"bb17706, layout of release 1.4",GDS and sign-off,+38.8 (sign-off),0,+6.2 (sign-off),0,0,"29,727","6,700"
six-busy-2,hau_top_metal,"bb17706, six busy bins","GDS and sign-off (OPEN: held masks, slice goal)",+25.1 (sign-off),0,+7.6 (sign-off),0,0,"29,158","5,605"
