unit,class,cells,internal_mw,switching_mw,leakage_mw,total_mw,drives,assigned
front end,flops,512,0.69462,0.01956,0.00205,0.71622,SDFHx1_R 448; SDFHx2_SL 64,name 512
front end,hold and delay,706,0.00609,0.00576,0.00003,0.01187,HB4xp67_R 692; HB1xp67_R 14,forward 706
front end,repair buffers,2,0.00003,0.00004,0.00000,0.00007,BUFx2_R 2,forward 2
front end,port buffers,512,0.00834,0.05627,0.00007,0.06468,BUFx2_R 512,forward 512
front end,other logic,71,0.00107,0.00132,0.00001,0.00240,AND2x2_R 64; BUFx2_R 7,forward 71
port control,flops,1568,2.05741,0.14586,0.00334,2.20661,SDFHx1_R 1472; SDFHx2_SL 96,name 1568
port control,hold and delay,2,0.00001,0.00001,0.00000,0.00003,HB4xp67_R 2,forward 2
port control,repair buffers,113,0.00434,0.01755,0.00002,0.02191,BUFx2_R 70; BUFx3_R 26; BUFx6f_R 11; BUFx5_R 3; BUFx12_R 2; BUFx3_L 1,forward 113
port control,other logic,5882,0.26153,0.32463,0.00085,0.58701,AND3x1_R 642; OAI21x1_R 522; AOI21x1_R 469; OA22x2_R 454; INVx1_R 407; BUFx2_R 403,forward 5882
address diagonal,flops,1932,2.71666,0.20549,0.00052,2.92268,SDFHx1_R 1932,name 1932
address diagonal,hold and delay,18,0.00148,0.00150,0.00000,0.00298,HB4xp67_R 18,forward 18
address diagonal,repair buffers,1,0.00139,0.00293,0.00000,0.00432,BUFx12f_R 1,backward 1
address diagonal,port buffers,480,0.12108,1.09509,0.00003,1.21621,BUFx2_R 480,backward 480
address diagonal,other logic,7928,0.71527,1.06651,0.00055,1.78234,INVx1_R 1917; OA21x2_R 1440; NAND2x1_R 1005; OA211x2_R 960; BUFx2_R 685; AND2x2_R 512,backward 480; forward 7448
cell-done,flops,224,0.29827,0.00464,0.00006,0.30298,SDFHx1_R 224,name 224
cell-done,port buffers,224,0.00368,0.01409,0.00003,0.01780,BUFx2_R 224,backward 224
cell-done,other logic,585,0.00257,0.00657,0.00004,0.00918,INVx1_R 294; NOR2x1_R 135; AND3x1_R 66; NAND2x1_R 39; AO21x1_R 13; BUFx2_R 11,backward 224; forward 361
configuration,flops,206,0.26692,0.00006,0.00005,0.26704,SDFHx1_R 206,name 206
configuration,hold and delay,73,0.00001,0.00003,0.00001,0.00005,HB4xp67_R 53; HB1xp67_R 11; HB4xp67_L 7; HB3xp67_L 2,forward 73
configuration,repair buffers,9,0.00003,0.00007,0.00001,0.00011,BUFx2_R 5; BUFx2_L 2; BUFx3_L 2,forward 9
configuration,port buffers,57,0.00003,0.00006,0.00001,0.00010,BUFx2_R 56; BUFx6f_L 1,backward 29; forward 28
configuration,other logic,1647,0.00045,0.00095,0.00027,0.00167,AO21x1_R 180; AND2x2_R 168; XNOR2x2_R 138; NOR2x1_R 130; NAND2x1_R 123; INVx1_R 111,backward 19; forward 1628
control distribution,flops,17,0.02660,0.00633,0.00016,0.03309,SDFHx1_R 10; SDFHx2_SL 5; DFFHQNx1_R 1; DFFHQNx2_R 1,name 17
control distribution,hold and delay,2,0.00000,0.00000,0.00000,0.00000,BUFx2_R 1; HB4xp67_R 1,forward 2
control distribution,repair buffers,23,0.00004,0.00005,0.00008,0.00017,BUFx16f_R 6; BUFx12f_R 4; BUFx16f_L 4; BUFx24_R 3; BUFx8_R 2; BUFx12f_L 1,backward 21; forward 2
control distribution,port buffers,1,0.00000,0.00000,0.00000,0.00000,BUFx2_R 1,forward 1
control distribution,spine repeaters,807,0.08586,0.08372,0.03972,0.20931,BUFx12f_SL 552; BUFx12f_R 69; INVx1_R 60; NAND2x1_R 27; INVx2_R 25; AND2x2_R 22,name 807
control distribution,other logic,14,0.00111,0.00475,0.00000,0.00586,AND2x2_R 4; INVx4_R 3; INVx1_R 2; INVx3_R 2; AND3x1_R 1; INVx2_R 1,backward 8; forward 6
scan,port buffers,5,0.00007,0.00009,0.00000,0.00016,BUFx6f_R 3; BUFx4_R 2,name 5
scan,spine repeaters,646,0.00000,0.00000,0.01299,0.01299,BUFx4_R 256; BUFx12f_L 144; BUFx12f_SL 144; BUFx12f_R 70; BUFx8_R 32,name 646
clock tree,clock tree,461,2.48092,2.35250,0.01163,4.84505,BUFx12f_SL 229; INVx5_R 35; BUFx16f_SL 31; INVx4_L 28; INVx2_R 25; BUFx4f_SL 22,clock net 460; name 1
unassigned,hold and delay,1975,0.27512,0.18895,0.00004,0.46411,HB4xp67_R 1975,input port to tile pin 1975
unassigned,repair buffers,8,0.00000,0.00000,0.00000,0.00000,BUFx6f_R 4; BUFx8_R 4,input port to tile pin 8
unassigned,port buffers,4128,1.03129,1.52548,0.00029,2.55706,BUFx2_R 4096; BUFx6f_R 32,input port to tile pin 2048; tile pin to output port 2080
unassigned,other logic,5,0.00000,0.00000,0.00000,0.00000,BUFx2_R 5,tie cell to output port 5
spares,spares,483,0.00000,0.00000,0.00007,0.00007,TIELOx1_R 184; SDFHx1_R 46; AO22x1_R 23; AOI22x1_R 23; BUFx12f_R 23; BUFx2_R 23,name 483
physical only,physical only,327788,0.00000,0.00000,0.00000,0.00000,FILLER_R 302212; FILLERxp5_R 8832; FILLER_L 6754; FILLER_SL 6561; TAPCELL_R 1639; FILLERxp5_L 976,name 327788
tiles,tiles,8,,,,109.15361,xbar_tile 8,name 8
