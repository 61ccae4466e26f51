run,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),note
001,rmx_lane_b,synthesis,-163,,,,,10442,"LVT and RVT only, by the synthesis estimate"
001,rmx_lane_b,synthesis,+2,,,,,10389,"LVT, RVT and SLVT, by the synthesis estimate; 8.0% SLVT"
002,rmx_lane_b,global placement,+35.3,0,+5.2,0,,11185,"outline 200.0 x 94.2 um"
002,rmx_lane_b,global placement,+10.7,0,-0.7,0,,11181,"outline 160.0 x 94.2 um"
003,oeta_rmx,global placement,-83.2,-8888,+20.1,0,,28482,"target density 0.42"
003,oeta_rmx,global placement,-41.3,-3280,-5.6,0,,28369,"target density 0.60"
004,oeta_rmx,global placement,-27.5,-468,-5.6,0,,28373,"core sized with scan flops, 292.7 x 146.3 um"
005,rmx_lane_b,global placement,+0.4,0,-5.9,,,10695,"24 programs a link; 22,230 cells at synthesis"
005,oeta_rmx,global placement,-31.9,-1322,-5.6,,,27824,"24 programs a link; 57.0% utilization flat"
