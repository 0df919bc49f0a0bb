class,drive,cells_R,cells_L,cells_SL,total_mw_R,total_mw_L,total_mw_SL
clock tree,x1,22,0,0,0.00361,0.00000,0.00000
clock tree,x11,3,0,0,0.00428,0.00000,0.00000
clock tree,x12,1,0,0,0.00155,0.00000,0.00000
clock tree,x12f,0,0,229,0.00000,0.00000,4.17190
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
clock tree,x8,0,11,0,0.00000,0.01606,0.00000
flops,x1,4293,0,0,6.15395,0.00000,0.00000
flops,x2,1,0,165,0.00126,0.00000,0.29343
hold and delay,x2,1,0,0,0.00000,0.00000,0.00000
hold and delay,xp67,2766,9,0,0.47901,0.00003,0.00000
repair buffers,x12,2,0,0,0.00088,0.00000,0.00000
repair buffers,x12f,5,1,0,0.00434,0.00001,0.00000
repair buffers,x16f,6,4,0,0.00004,0.00006,0.00000
repair buffers,x2,78,2,0,0.00994,0.00000,0.00000
repair buffers,x24,3,1,0,0.00002,0.00002,0.00000
repair buffers,x3,26,3,0,0.00867,0.00001,0.00000
repair buffers,x4f,1,0,0,0.00000,0.00000,0.00000
repair buffers,x5,3,0,0,0.00103,0.00000,0.00000
repair buffers,x6f,15,0,0,0.00157,0.00000,0.00000
repair buffers,x8,6,0,0,0.00001,0.00000,0.00000
port buffers,x2,5369,0,0,3.85583,0.00000,0.00000
port buffers,x4,2,0,0,0.00000,0.00000,0.00000
port buffers,x6f,35,1,0,0.00018,0.00000,0.00000
spine repeaters,x1,109,3,1,0.00177,0.00003,0.00001
spine repeaters,x12f,139,144,696,0.01164,0.00114,0.20552
spine repeaters,x2,71,0,1,0.00195,0.00000,0.00012
spine repeaters,x3,1,0,0,0.00004,0.00000,0.00000
spine repeaters,x4,256,0,0,0.00006,0.00000,0.00000
spine repeaters,x8,32,0,0,0.00001,0.00000,0.00000
other logic,x1,8686,84,0,0.54111,0.00562,0.00000
other logic,x2,7128,139,0,1.80260,0.01645,0.00000
other logic,x3,46,29,0,0.01852,0.00361,0.00000
other logic,x4,10,2,0,0.00052,0.00001,0.00000
other logic,x4f,0,2,0,0.00000,0.00001,0.00000
other logic,x6,1,0,0,0.00000,0.00000,0.00000
other logic,x6f,3,1,0,0.00001,0.00000,0.00000
other logic,x8,1,0,0,0.00001,0.00000,0.00000
spares,x1,345,0,0,0.00003,0.00000,0.00000
spares,x12f,23,0,0,0.00002,0.00000,0.00000
spares,x2,92,0,0,0.00002,0.00000,0.00000
spares,x8,23,0,0,0.00001,0.00000,0.00000
physical only,-,303851,6754,6561,0.00000,0.00000,0.00000
physical only,x1,1,0,0,0.00000,0.00000,0.00000
physical only,xp5,8832,976,813,0.00000,0.00000,0.00000
