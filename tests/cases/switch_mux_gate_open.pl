# the clk_syn gate of the glitch-free mux loses its enable and passes clk_syn at all times
s/(u_syn_and\s*\([^;]*?\.B\()[^()]*\)/${1}1'b1)/s;
