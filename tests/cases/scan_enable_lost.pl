# one register of the core control loses its scan enable and captures its functional input during shift
s/(u_core_control\/segment_count\[5\]\S*\s*\([^;]*?\.SCE\()[^()]*\)/${1}1'b0)/s;
