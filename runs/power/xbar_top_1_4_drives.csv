class,drive,cells_R,cells_L,cells_SL,total_mw_R,total_mw_L,total_mw_SL
clock tree,x1,22,0,0,0.00361,0.00000,0.00000
clock tree,x11,3,0,0,0.00428,0.00000,0.00000
clock tree,x12,1,0,0,0.00155,0.00000,0.00000
clock tree,x12f,0,0,229,0.00000,0.00000,4.17201
clock tree,x13,0,1,0,0.00000,0.00199,0.00000
clock tree,x14,1,0,0,0.00180,0.00000,0.00000
clock tree,x16f,0,0,31,0.00000,0.00000,0.47624
clock tree,x2,25,1,1,0.00595,0.00031,0.00327
clock tree,x20,0,5,0,0.00000,0.02896,0.00000
clock tree,x3,2,21,0,0.00078,0.01046,0.00000
clock tree,x4,0,28,0,0.00000,0.01743,0.00000
clock tree,x4f,0,0,22,0.00000,0.00000,0.05822
clock tree,x5,35,4,0,0.02205,0.00326,0.00000
clock tree,x5p33,0,8,0,0.00000,0.00753,0.00000
clock tree,x6,0,8,0,0.00000,0.00745,0.00000
clock tree,x6p67,2,0,0,0.00193,0.00000,0.00000
clock tree,x8,0,11,0,0.00000,0.01607,0.00000
flops,x1,4293,0,0,6.15450,0.00000,0.00000
flops,x2,1,0,165,0.00126,0.00000,0.29356
hold and delay,x2,1,0,0,0.00000,0.00000,0.00000
hold and delay,xp67,2827,9,0,0.48912,0.00003,0.00000
repair buffers,x12,2,0,0,0.00088,0.00000,0.00000
repair buffers,x12f,5,1,0,0.00434,0.00001,0.00000
repair buffers,x16f,5,5,0,0.00003,0.00008,0.00000
repair buffers,x2,78,2,0,0.00994,0.00000,0.00000
repair buffers,x24,2,2,0,0.00001,0.00004,0.00000
repair buffers,x3,17,12,0,0.00703,0.00171,0.00000
repair buffers,x4f,1,0,0,0.00000,0.00000,0.00000
repair buffers,x5,3,0,0,0.00103,0.00000,0.00000
repair buffers,x6f,15,0,0,0.00157,0.00000,0.00000
repair buffers,x8,6,0,0,0.00001,0.00000,0.00000
port buffers,x2,5369,0,0,3.85560,0.00000,0.00000
port buffers,x4,2,0,0,0.00000,0.00000,0.00000
port buffers,x6f,0,1,35,0.00000,0.00000,0.00162
spine repeaters,x1,0,0,113,0.00000,0.00000,0.00347
spine repeaters,x12f,6,176,797,0.00000,0.00139,0.22675
spine repeaters,x2,0,0,72,0.00000,0.00000,0.00442
spine repeaters,x3,0,0,1,0.00000,0.00000,0.00009
spine repeaters,x4,256,0,0,0.00006,0.00000,0.00000
spine repeaters,x8,32,0,0,0.00001,0.00000,0.00000
other logic,x1,8238,532,0,0.50135,0.04798,0.00000
other logic,x2,5569,1698,0,1.31087,0.52832,0.00000
other logic,x3,2,73,0,0.00000,0.02261,0.00000
other logic,x4,5,7,0,0.00001,0.00054,0.00000
other logic,x4f,0,2,0,0.00000,0.00001,0.00000
other logic,x6,0,1,0,0.00000,0.00000,0.00000
other logic,x6f,0,4,0,0.00000,0.00003,0.00000
other logic,x8,1,0,0,0.00001,0.00000,0.00000
spares,x1,345,0,0,0.00003,0.00000,0.00000
spares,x12f,23,0,0,0.00002,0.00000,0.00000
spares,x2,92,0,0,0.00002,0.00000,0.00000
spares,x8,23,0,0,0.00001,0.00000,0.00000
physical only,-,303668,6754,6561,0.00000,0.00000,0.00000
physical only,x1,1,0,0,0.00000,0.00000,0.00000
physical only,xp5,8780,976,813,0.00000,0.00000,0.00000
