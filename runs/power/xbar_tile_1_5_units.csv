unit,class,cells,internal_mw,switching_mw,leakage_mw,total_mw,drives,assigned
lane input,flops,512,0.96005,0.11367,0.00014,1.07385,SDFHx1_R 512,name 512
lane input,hold and delay,273,0.05147,0.02203,0.00002,0.07352,BUFx2_R 273,forward 273
lane input,port buffers,258,0.12121,0.31538,0.00003,0.43663,BUFx4_R 258,backward 1; forward 257
lane input,other logic,256,0.01093,0.01975,0.00001,0.03069,INVx1_R 256,forward 256
staging,clock tree,352,0.21068,0.11236,0.00012,0.32317,ICGx2_R 352,name 352
staging,flops,2816,1.10456,0.06345,0.00085,1.16885,SDFHx1_R 2816,name 2816
staging,hold and delay,187,0.03587,0.01693,0.00001,0.05281,BUFx2_R 187,forward 187
staging,repair buffers,81,0.00204,0.00230,0.00011,0.00445,BUFx24_R 79; BUFx16f_R 1; BUFx2_R 1,forward 81
staging,port buffers,5,0.00008,0.00010,0.00000,0.00018,BUFx4_R 4; BUFx12_R 1,backward 2; forward 3
staging,other logic,968,0.08381,0.43493,0.00006,0.51879,INVx1_R 393; AND4x1_R 157; AND3x1_R 132; AND2x2_R 114; NOR2x1_R 77; BUFx2_R 63,forward 968
rotator read_lanes,flops,256,0.48115,0.19328,0.00007,0.67450,SDFHx1_R 256,name 256
rotator read_lanes,hold and delay,31,0.00091,0.00038,0.00000,0.00129,BUFx2_R 31,forward 31
rotator read_lanes,repair buffers,2,0.00016,0.00021,0.00000,0.00037,BUFx12f_R 1; BUFx2_R 1,forward 2
rotator read_lanes,other logic,5390,0.72700,1.08467,0.00041,1.81209,NAND2x1_R 663; INVx1_R 617; AND2x2_R 453; OR3x1_R 432; AO21x1_R 404; OA211x2_R 376,forward 5390
rotator middle_lanes,flops,256,0.48015,0.13756,0.00007,0.61777,SDFHx1_R 256,name 256
rotator middle_lanes,hold and delay,1,0.00000,0.00000,0.00000,0.00000,BUFx2_R 1,forward 1
rotator middle_lanes,repair buffers,1,0.00000,0.00000,0.00000,0.00000,BUFx24_R 1,forward 1
rotator middle_lanes,port buffers,2,0.00045,0.00051,0.00000,0.00097,BUFx4_R 2,backward 1; forward 1
rotator middle_lanes,other logic,1849,0.28460,0.33772,0.00014,0.62247,OA21x2_R 384; NAND2x1_R 282; INVx1_R 257; OA211x2_R 256; AO21x1_R 223; OR2x2_R 190,forward 1849
rotator lanes_out,flops,256,0.47906,0.06121,0.00007,0.54033,SDFHx1_R 256,name 256
rotator lanes_out,hold and delay,15,0.00055,0.00026,0.00000,0.00082,BUFx2_R 15,forward 15
rotator lanes_out,repair buffers,1,0.00000,0.00000,0.00000,0.00000,BUFx24_R 1,forward 1
rotator lanes_out,port buffers,256,0.11717,0.13245,0.00003,0.24965,BUFx4_R 256,backward 256
rotator lanes_out,other logic,1561,0.26339,0.77013,0.00009,1.03362,INVx1_R 513; AO21x1_R 256; NAND2x1_R 256; OA211x2_R 200; OA21x2_R 156; BUFx2_R 107,backward 256; forward 1305
rotator other,flops,7,0.01328,0.00316,0.00000,0.01645,SDFHx1_R 7,name 7
rotator other,other logic,7,0.00031,0.00057,0.00000,0.00088,INVx1_R 7,forward 7
tile control,flops,326,0.55910,0.11118,0.00009,0.67036,SDFHx1_R 326,name 326
tile control,hold and delay,35,0.00064,0.00031,0.00000,0.00095,BUFx2_R 35,forward 35
tile control,repair buffers,1,0.00000,0.00000,0.00000,0.00000,BUFx12_R 1,forward 1
tile control,port buffers,70,0.00198,0.00442,0.00002,0.00641,BUFx4_R 70,forward 70
tile control,other logic,1015,0.17762,0.08032,0.00009,0.25804,AND2x2_R 240; AO21x1_R 206; OA21x2_R 73; AOI21x1_R 50; AND3x1_R 47; NAND2x1_R 46,forward 1015
clock tree,clock tree,310,1.89574,1.54967,0.00884,3.45426,BUFx12f_SL 213; INVx3_L 16; INVx8_L 14; INVx5_R 10; INVx6_L 10; INVx1_R 8,clock net 310
spares,spares,273,0.00000,0.00000,0.00004,0.00004,TIELOx1_R 104; SDFHx1_R 26; AO22x1_R 13; AOI22x1_R 13; BUFx12f_R 13; BUFx2_R 13,name 273
physical only,physical only,83930,0.00000,0.00000,0.00000,0.00000,FILLER_R 61599; FILLER_L 14556; FILLERxp5_R 4920; FILLERxp5_L 1282; TAPCELL_R 806; FILLER_SL 697,name 83930
