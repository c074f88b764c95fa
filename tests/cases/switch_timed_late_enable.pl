# the enable of the clk_syn gate reaches its pin 3 ns later, inside a clk_syn high phase
s{(\(INTERCONNECT \S+ u_clock_control\\/u_clock_mux\\/u_syn_and/B )([^\n]*)}{
    my ($head, $values) = ($1, $2);
    $values =~ s/(\d+\.\d+)/sprintf("%.4f", $1 + 3.0)/ge;
    $head . $values;
}e;
