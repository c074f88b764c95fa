# the enable of the clk_syn gate reaches its pin 4.5 ns later, about 1 ns into a clk_syn high phase at either grade
s{(\(INTERCONNECT \S+ u_clock_control\\/u_clock_mux\\/u_syn_and/B )([^\n]*)}{
    my ($head, $values) = ($1, $2);
    $values =~ s/(\d+\.\d+)/sprintf("%.4f", $1 + 4.5)/ge;
    $head . $values;
}e;
