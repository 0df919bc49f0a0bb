unit,class,cells,internal_mw,switching_mw,leakage_mw,total_mw,drives,assigned
lane input,flops,512,0.96005,0.11367,0.00014,1.07385,SDFHx1_R 512,name 512
lane input,hold and delay,273,0.05147,0.02203,0.00002,0.07352,BUFx2_R 273,forward 273
lane input,port buffers,258,0.12121,0.31538,0.00003,0.43663,BUFx4_R 258,backward 1; forward 257
lane input,other logic,256,0.01093,0.01975,0.00001,0.03069,INVx1_R 256,forward 256
staging,clock tree,352,0.21071,0.11236,0.00012,0.32319,ICGx2_R 352,name 352
staging,flops,2816,1.10456,0.06350,0.00085,1.16891,SDFHx1_R 2816,name 2816
staging,hold and delay,187,0.03587,0.01693,0.00001,0.05281,BUFx2_R 187,forward 187
staging,repair buffers,81,0.00206,0.00230,0.00011,0.00447,BUFx24_R 79; BUFx16f_R 1; BUFx2_L 1,forward 81
staging,port buffers,5,0.00008,0.00010,0.00000,0.00018,BUFx4_R 4; BUFx12_R 1,backward 2; forward 3
staging,other logic,968,0.08645,0.43655,0.00020,0.52320,INVx1_R 393; AND4x1_L 157; AND3x1_R 132; AND2x2_R 114; NOR2x1_R 77; BUFx2_L 64,forward 968
rotator read_lanes,flops,256,0.48123,0.19385,0.00007,0.67516,SDFHx1_R 256,name 256
rotator read_lanes,hold and delay,31,0.00091,0.00038,0.00000,0.00129,BUFx2_R 31,forward 31
rotator read_lanes,repair buffers,2,0.00016,0.00021,0.00000,0.00037,BUFx12f_R 1; BUFx2_L 1,forward 2
rotator read_lanes,other logic,5390,0.76569,1.09252,0.00164,1.85985,NAND2x1_R 621; INVx1_R 580; AND2x2_R 396; AO21x1_R 319; OR3x1_R 316; OA211x2_R 265,forward 5390
rotator middle_lanes,flops,256,0.48023,0.13756,0.00007,0.61786,SDFHx1_R 256,name 256
rotator middle_lanes,hold and delay,1,0.00000,0.00000,0.00000,0.00000,BUFx2_R 1,forward 1
rotator middle_lanes,repair buffers,1,0.00000,0.00000,0.00000,0.00000,BUFx24_R 1,forward 1
rotator middle_lanes,port buffers,2,0.00045,0.00051,0.00000,0.00097,BUFx4_R 2,backward 1; forward 1
rotator middle_lanes,other logic,1849,0.31030,0.34289,0.00105,0.65424,OA21x2_L 321; INVx1_R 257; NAND2x1_R 225; AO21x1_L 216; OA211x2_L 198; OR2x2_L 190,forward 1849
rotator lanes_out,flops,256,0.47912,0.06121,0.00007,0.54040,SDFHx1_R 256,name 256
rotator lanes_out,hold and delay,15,0.00055,0.00026,0.00000,0.00082,BUFx2_R 15,forward 15
rotator lanes_out,repair buffers,1,0.00000,0.00000,0.00000,0.00000,BUFx24_R 1,forward 1
rotator lanes_out,port buffers,256,0.11717,0.13245,0.00003,0.24965,BUFx4_R 256,backward 256
rotator lanes_out,other logic,1561,0.26884,0.77213,0.00026,1.04123,INVx1_R 513; NAND2x1_R 256; AO21x1_L 205; OA211x2_R 200; OA21x2_R 148; BUFx2_R 74,backward 256; forward 1305
rotator other,flops,7,0.01328,0.00318,0.00000,0.01646,SDFHx1_R 7,name 7
rotator other,other logic,7,0.00031,0.00057,0.00000,0.00088,INVx1_R 7,forward 7
tile control,flops,326,0.55911,0.11229,0.00009,0.67150,SDFHx1_R 326,name 326
tile control,hold and delay,35,0.00064,0.00031,0.00000,0.00095,BUFx2_R 35,forward 35
tile control,repair buffers,1,0.00000,0.00000,0.00000,0.00000,BUFx12_R 1,forward 1
tile control,port buffers,70,0.00198,0.00442,0.00002,0.00641,BUFx4_R 70,forward 70
tile control,other logic,1015,0.17956,0.08051,0.00017,0.26025,AND2x2_R 220; AO21x1_R 200; OA21x2_R 69; AOI21x1_R 46; AND3x1_R 45; NAND2x1_R 41,forward 1015
clock tree,clock tree,310,1.89574,1.54967,0.00884,3.45426,BUFx12f_SL 213; INVx3_L 16; INVx8_L 14; INVx5_R 10; INVx6_L 10; INVx1_R 8,clock net 310
spares,spares,273,0.00000,0.00000,0.00004,0.00004,TIELOx1_R 104; SDFHx1_R 26; AO22x1_R 13; AOI22x1_R 13; BUFx12f_R 13; BUFx2_R 13,name 273
physical only,physical only,83930,0.00000,0.00000,0.00000,0.00000,FILLER_R 61599; FILLER_L 14556; FILLERxp5_R 4920; FILLERxp5_L 1282; TAPCELL_R 806; FILLER_SL 697,name 83930
