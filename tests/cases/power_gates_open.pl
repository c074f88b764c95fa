# every clock gate loses its enable and passes its clock at all times
s/(sg13g2_slgcp_1\s+\S+\s*\([^;]*?\.GATE\()[^()]*\)/${1}1'b1)/g;
