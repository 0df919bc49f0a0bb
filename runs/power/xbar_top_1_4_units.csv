unit,class,cells,internal_mw,switching_mw,leakage_mw,total_mw,drives,assigned
front end,flops,512,0.69462,0.01962,0.00205,0.71628,SDFHx1_R 448; SDFHx2_SL 64,name 512
front end,hold and delay,726,0.00627,0.00605,0.00003,0.01235,HB4xp67_R 709; HB1xp67_R 17,forward 726
front end,repair buffers,2,0.00003,0.00004,0.00000,0.00007,BUFx2_R 2,forward 2
front end,port buffers,512,0.00834,0.05628,0.00007,0.06468,BUFx2_R 512,forward 512
front end,other logic,71,0.00107,0.00132,0.00001,0.00240,AND2x2_R 64; BUFx2_R 6; BUFx2_L 1,forward 71
port control,flops,1568,2.05737,0.14641,0.00334,2.20712,SDFHx1_R 1472; SDFHx2_SL 96,name 1568
port control,hold and delay,2,0.00001,0.00001,0.00000,0.00003,HB4xp67_R 2,forward 2
port control,repair buffers,113,0.00438,0.01757,0.00003,0.02198,BUFx2_R 70; BUFx3_R 17; BUFx6f_R 11; BUFx3_L 10; BUFx5_R 3; BUFx12_R 2,forward 113
port control,other logic,5882,0.27005,0.32562,0.00183,0.59750,AND3x1_R 622; OAI21x1_R 519; AOI21x1_R 468; OA22x2_R 447; BUFx2_L 415; INVx1_R 379,forward 5882
address diagonal,flops,1932,2.71666,0.20557,0.00052,2.92275,SDFHx1_R 1932,name 1932
address diagonal,hold and delay,18,0.00148,0.00150,0.00000,0.00298,HB4xp67_R 18,forward 18
address diagonal,repair buffers,1,0.00139,0.00293,0.00000,0.00432,BUFx12f_R 1,backward 1
address diagonal,port buffers,480,0.12108,1.09510,0.00003,1.21622,BUFx2_R 480,backward 480
address diagonal,other logic,7928,0.72579,1.06778,0.00114,1.79471,INVx1_R 1917; OA21x2_R 1440; NAND2x1_R 1005; OA211x2_R 960; AND2x2_R 512; AO21x1_R 480,backward 480; forward 7448
cell-done,flops,224,0.29827,0.00464,0.00006,0.30298,SDFHx1_R 224,name 224
cell-done,port buffers,224,0.00368,0.01409,0.00003,0.01780,BUFx2_R 224,backward 224
cell-done,other logic,585,0.00260,0.00657,0.00005,0.00922,INVx1_R 294; NOR2x1_R 135; AND3x1_R 66; NAND2x1_R 39; AO21x1_R 13; OAI21x1_R 10,backward 224; forward 361
configuration,flops,206,0.26692,0.00006,0.00005,0.26704,SDFHx1_R 206,name 206
configuration,hold and delay,73,0.00001,0.00003,0.00001,0.00005,HB4xp67_R 53; HB1xp67_R 11; HB4xp67_L 7; HB3xp67_L 2,forward 73
configuration,repair buffers,9,0.00003,0.00007,0.00001,0.00011,BUFx2_R 5; BUFx2_L 2; BUFx3_L 2,forward 9
configuration,port buffers,57,0.00003,0.00006,0.00001,0.00010,BUFx2_R 56; BUFx6f_L 1,backward 29; forward 28
configuration,other logic,1647,0.00046,0.00095,0.00065,0.00205,AO21x1_R 169; AND2x2_R 158; NOR2x1_R 125; NAND2x1_R 120; INVx1_R 111; XNOR2x2_R 96,backward 19; forward 1628
control distribution,flops,17,0.02660,0.00638,0.00016,0.03314,SDFHx1_R 10; SDFHx2_SL 5; DFFHQNx1_R 1; DFFHQNx2_R 1,name 17
control distribution,hold and delay,2,0.00000,0.00000,0.00000,0.00000,BUFx2_R 1; HB4xp67_R 1,forward 2
control distribution,repair buffers,23,0.00005,0.00005,0.00010,0.00020,BUFx16f_L 5; BUFx16f_R 5; BUFx12f_R 4; BUFx24_L 2; BUFx24_R 2; BUFx8_R 2,backward 21; forward 2
control distribution,port buffers,1,0.00000,0.00000,0.00000,0.00000,BUFx2_R 1,forward 1
control distribution,spine repeaters,807,0.09023,0.08388,0.04631,0.22041,BUFx12f_SL 621; INVx1_SL 63; NAND2x1_SL 28; INVx2_SL 26; AND2x2_SL 22; OR3x1_SL 21,name 807
control distribution,other logic,14,0.00110,0.00475,0.00000,0.00586,AND2x2_R 4; INVx4_R 3; INVx1_R 2; INVx3_R 2; AND3x1_R 1; INVx2_R 1,backward 8; forward 6
scan,port buffers,5,0.00017,0.00009,0.00006,0.00032,BUFx6f_SL 3; BUFx4_R 2,name 5
scan,spine repeaters,646,0.00000,0.00000,0.01579,0.01579,BUFx4_R 256; BUFx12f_L 176; BUFx12f_SL 176; BUFx8_R 32; BUFx12f_R 6,name 646
clock tree,clock tree,461,2.48094,2.35258,0.01163,4.84516,BUFx12f_SL 229; INVx5_R 35; BUFx16f_SL 31; INVx4_L 28; INVx2_R 25; BUFx4f_SL 22,clock net 460; name 1
unassigned,hold and delay,2016,0.28081,0.19289,0.00004,0.47374,HB4xp67_R 2016,input port to tile pin 2016
unassigned,repair buffers,8,0.00000,0.00000,0.00000,0.00000,BUFx6f_R 4; BUFx8_R 4,input port to tile pin 8
unassigned,port buffers,4128,1.03105,1.52548,0.00158,2.55811,BUFx2_R 4096; BUFx6f_SL 32,input port to tile pin 2048; tile pin to output port 2080
unassigned,other logic,5,0.00000,0.00000,0.00000,0.00000,BUFx2_R 5,tie cell to output port 5
spares,spares,483,0.00000,0.00000,0.00007,0.00007,TIELOx1_R 184; SDFHx1_R 46; AO22x1_R 23; AOI22x1_R 23; BUFx12f_R 23; BUFx2_R 23,name 483
physical only,physical only,327553,0.00000,0.00000,0.00000,0.00000,FILLER_R 302029; FILLERxp5_R 8780; FILLER_L 6754; FILLER_SL 6561; TAPCELL_R 1639; FILLERxp5_L 976,name 327553
tiles,tiles,8,,,,109.92016,xbar_tile 8,name 8
