# signal layers on the cells' grid: 0.48 um across, 0.42 um along the rows
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
# TopMetal1 at its real pitch: the layer's 2.28 um pitch leaves two wires of the minimum width (1.64 um) 0.64 um
# apart against a spacing rule of 1.64 um, so the global router counted half as many tracks again as can be
# used, and where crossing nets packed the column of u_acc_ping and u_fb_bank1 the detailed router was left
# with about 750 TopMetal1 spacing faults and shorts (run8c)
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
