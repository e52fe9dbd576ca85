5d8ee00473ca0d0804716e5fde682c30b266f286a3d882b2c1e3e8b2b58cc51a  orbg_tile/final.gds
e2a8b29baebff757bfae089531df0186b07454a301f89b1fb73a1306c55255f7  orbg_top/final.gds
