run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization_pct
s01,2026-12-25,5d9702f,synth,,,,,,,
r01,2026-12-25,7c2a59f,place,-3.62,-41.84,-0.68,16780 tracks on 8013 edges (4.4% of die over 100%),,,55.6
c01,2026-12-25,226d49b,place,0.902,0.00,-0.695,14915 tracks on 6471 edges (4.3% of die over 100%),,476235,55.6
p01,2026-12-25,226d49b,place,0.646,0.00,-0.683,1077 tracks on 518 edges (0.2% of die over 100%),,475282,54.85
v01,2026-12-25,3efad12,place,-0.841,,-0.671,about 6.5% of die over 100% (tightest 208%),,,55.5
p02,2026-12-25,05a7279,place,0.354,0.00,-0.703,1428 tracks on 897 edges (0.3% of die over 100%),,475041,54.85
t01,2026-12-25,97b8948,clock,,,,,,,
b01,2026-12-25,97b8948,final,0.841,0.00,0.030,46 tracks on 46 edges (0.0% of die over 100%),0,,
g01,2026-12-25,4084028,signoff,1.072,0.00,0.048,8 tracks on 8 edges (0.0% of die over 100%),0,523474,56.43
g02,2026-12-25,67659ae,signoff,1.072,0.00,0.048,0 (tightest 97%),0,523474,55.01
a01,2026-12-25,d8bdeb9,final,1.272,0.00,0.050,0 (tightest 94%),0,513778,56.11
g03,2026-12-25,347c7bf,signoff,1.227,0.00,0.054,0 (tightest 96%),0,515990,56.19
e01,2026-12-25,d864332,eco,1.073,0.00,0.050,none reported (incremental global route),0,523540,56.43
e02,2026-12-25,364d9a0,eco,1.073,0.00,0.048,none reported (incremental global route),0,524390,56.46
e03,2026-12-25,bae63df,eco,1.073,0.00,0.050,none reported (incremental global route),0,524730,56.47
e04,2026-12-25,b272905,eco,1.234,0.00,0.056,none reported (incremental global route),0,517187,56.23
e05,2026-12-25,90d6dbb,eco,1.234,0.00,0.056,none reported (incremental global route),0,517190,56.23
g04,2026-12-25,58973e8,signoff,1.227,0.00,0.054,0 (tightest 96%),0,515990,56.19
g04-eco,2026-12-25,58973e8,signoff,1.234,0.00,0.056,none reported (incremental global route),0,517187,56.23
f00,2026-12-25,89b0b76,timing,-0.439,-77.81,0.056,none (release 1.0 layout at 6.667 ns),,515990,56.19
f01,2026-12-25,89b0b76,global_route,-0.202,-73.31,,2 tracks on 2 edges,,516848,56
f02,2026-12-25,21c3fd8,signoff,0.215,0.00,0.049,1 track on 1 edge,0,515542,56.17
f03,2026-12-25,b6b1c21,signoff,0.217,0.00,0.049,1 track on 1 edge,0,515308,56.16
g05,2026-12-25,773b16b,signoff,0.217,0.00,0.049,1 track on 1 edge,0,515308,56.16
g06,2026-12-25,25e5d8d,signoff,1.227,0.00,0.054,0 (tightest 96%),0,515990,56.19
g06-eco,2026-12-25,25e5d8d,signoff,1.234,0.00,0.056,none reported (incremental global route),0,517187,56.23
g06-150,2026-12-25,25e5d8d,signoff,0.217,0.00,0.049,1 track on 1 edge,0,515308,56.16
k01,2026-12-25,5c12c25 (working tree),route,1.293,0.00,0.028,not read,0,,57
k02,2026-12-25,5c12c25 (working tree),route,1.186,0.00,0.020,not read,0,,58
k03,2026-12-25,385dc89,signoff,1.063,0.00,0.007,not read,0,,58
k04,2026-12-26,9d0575b,signoff,1.165,0.00,0.047,1 congestion marker,0,563075,57.73
m01,2026-12-25,385dc89,signoff,,,,incremental,0,,
m02,2026-12-26,9d0575b,signoff,1.164,0.00,0.046,incremental,0,563075,57.73
g07,2026-12-26,96fda4e,signoff,1.165,0.00,0.047,1 congestion marker,0,563075,57.73
g07-change,2026-12-26,96fda4e,signoff,1.164,0.00,0.046,incremental,0,563075,57.73
g08,2026-12-26,a40c431,signoff,1.227,0.00,0.054,0 (tightest 96%),0,515990,56.19
g08-eco,2026-12-26,a40c431,signoff,1.234,0.00,0.056,none reported (incremental global route),0,517187,56.23
g08-150,2026-12-26,a40c431,signoff,0.217,0.00,0.049,1 track on 1 edge,0,515308,56.16
g08-b,2026-12-26,a40c431,signoff,1.165,0.00,0.047,1 congestion marker,0,563075,57.73
g08-change,2026-12-26,a40c431,signoff,1.164,0.00,0.046,incremental,0,563075,57.73
d01,2026-12-26,3abcfbe,signoff,1.321,0.00,0.055,1 edge 1 track over adjusted capacity,0,548501,67.64
d02,2026-12-26,efccb2a,signoff,1.183,0.00,0.053,0,0,550024,67.70
g09,2026-12-26,efccb2a,signoff,1.183,0.00,0.053,0,0,550024,67.70
g10,2026-12-26,6ddbbfd,signoff stopped (vce_b_eco run killed out of memory),,,,,,,
g11,2026-12-26,ebfbbd3,signoff,1.227,0.00,0.054,0 (tightest 96%),0,515990,56.19
g11-eco,2026-12-26,ebfbbd3,signoff,1.234,0.00,0.056,none reported (incremental global route),0,517187,56.23
g11-150,2026-12-26,ebfbbd3,signoff,0.217,0.00,0.049,1 track on 1 edge,0,515308,56.16
g11-b,2026-12-26,ebfbbd3,signoff,1.165,0.00,0.047,1 congestion marker,0,563075,57.73
g11-change,2026-12-26,ebfbbd3,signoff,1.164,0.00,0.046,incremental,0,563075,57.73
g11-s,2026-12-26,ebfbbd3,signoff,1.183,0.00,0.053,0,0,550024,67.70
c02,2026-12-26,1fe7993+,signoff-partial,-1.277,-7.888,0.057,1 track on 1 edge,0,551846,57.36
c02n,2026-12-26,1fe7993+,route_repair,0.365,0.00,0.043,0,0,549379,57.28
c03,2026-12-26,1fe7993+,signoff,0.406,0.00,0.053,2 tracks on 2 edges,0,541751,57.03
c04,2026-12-26,6755b48,signoff,0.613,0.00,0.059,2 tracks on 2 edges,0,539831,56.97
g12,2026-12-26,ac75d04,signoff,0.613,0.00,0.059,2 tracks on 2 edges,0,539831,56.97
g13,2026-12-26,fe4cf54,signoff,1.227,0.00,0.054,0 (tightest 96%),0,515990,56.19
g13-eco,2026-12-26,fe4cf54,signoff,1.234,0.00,0.056,none reported (incremental global route),0,517187,56.23
g13-150,2026-12-26,fe4cf54,signoff,0.217,0.00,0.049,1 track on 1 edge,0,515308,56.16
g13-b,2026-12-26,fe4cf54,signoff,1.165,0.00,0.047,1 congestion marker,0,563075,57.73
g13-change,2026-12-26,fe4cf54,signoff,1.164,0.00,0.046,incremental,0,563075,57.73
g13-s,2026-12-26,fe4cf54,signoff,1.183,0.00,0.053,0,0,550024,67.70
g13-c,2026-12-26,fe4cf54,signoff,0.613,0.00,0.059,2 tracks on 2 edges,0,539831,56.97
w01,2026-12-26,c96435d,global_route,0.392,0.00,0.061,40 tracks on 39 edges,,,54.56
w02,2026-12-26,e8aec5b,final,0.328,0.00,0.042,2 tracks on 2 edges,0,645362,54.56
g14-w,2026-12-26,5c1815c,signoff,0.426,0.00,0.058,2 tracks on 2 edges,0,645362,54.56
g15,2026-12-26,1dea99e,signoff,1.227,0.00,0.054,0 (tightest 96%),0,515990,56.19
g15-eco,2026-12-26,1dea99e,signoff,1.234,0.00,0.056,none reported (incremental global route),0,517187,56.23
g15-150,2026-12-26,1dea99e,signoff,0.217,0.00,0.049,1 track on 1 edge,0,515308,56.16
g15-b,2026-12-26,1dea99e,signoff,1.165,0.00,0.047,1 congestion marker,0,563075,57.73
g15-change,2026-12-26,1dea99e,signoff,1.164,0.00,0.046,incremental,0,563075,57.73
g15-s,2026-12-26,1dea99e,signoff,1.183,0.00,0.053,0,0,550024,67.70
g15-c,2026-12-26,1dea99e,signoff,0.613,0.00,0.059,2 tracks on 2 edges,0,539831,56.97
g15-w,2026-12-26,1dea99e,signoff,0.426,0.00,0.058,2 tracks on 2 edges,0,645362,54.56
g16,2026-12-26,f18cfac,signoff,1.162,0.00,0.052,1 track on 1 edge,0,518093,56.26
g16-eco,2026-12-26,f18cfac,signoff,1.125,0.00,0.061,incremental,0,519341,56.30
g16-150,2026-12-26,f18cfac,signoff,0.110,0.00,0.061,1 track on 1 edge,0,517685,56.24
g16-b,2026-12-26,f18cfac,signoff,1.328,0.00,0.053,1 track on 1 edge,0,561031,57.66
g16-change,2026-12-26,f18cfac,signoff,1.328,0.00,0.053,incremental,0,561031,57.66
g16-s,2026-12-26,f18cfac,signoff,1.437,0.00,0.050,1 track on 1 edge,0,547179,67.59
g16-c,2026-12-26,f18cfac,signoff,0.599,0.00,0.063,6 tracks on 6 edges,0,538432,56.92
g16-w,2026-12-26,f18cfac,signoff,0.422,0.00,0.053,1 track on 1 edge,0,654167,55.31
g17,2026-12-26,2a9d641,signoff,1.292,0.00,0.043,1 track on 1 edge,0,517839,56.25
g17-eco,2026-12-26,2a9d641,signoff,1.026,0.00,0.053,incremental,0,519064,56.29
g17-150,2026-12-26,2a9d641,signoff,0.122,0.00,0.049,2 tracks on 2 edges,0,517799,56.25
g17-b,2026-12-26,2a9d641,signoff,1.240,0.00,0.041,1 track on 1 edge,0,561368,57.67
g17-change,2026-12-26,2a9d641,signoff (part),1.240,0.00,0.041,incremental,,561368,57.67
g18,2026-12-27,159845e,signoff,1.292,0.00,0.043,see g17,0,517839,56.25
g18-eco,2026-12-27,159845e,signoff,1.026,0.00,0.053,see g17,0,519064,56.29
g18-150,2026-12-27,159845e,signoff,0.122,0.00,0.049,see g17,0,517799,56.25
g18-b,2026-12-27,159845e,signoff,1.240,0.00,0.041,see g17,0,561368,57.67
g18-change,2026-12-27,159845e,signoff,1.240,0.00,0.041,see g17,0,561368,57.67
g18-s,2026-12-27,159845e,signoff,1.437,0.00,0.050,see g16,0,547179,67.59
g18-c,2026-12-27,159845e,signoff,0.599,0.00,0.063,see g16,0,538432,56.92
g18-w,2026-12-27,159845e,signoff,0.422,0.00,0.053,see g16,0,654167,55.31
