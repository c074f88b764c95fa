# scan_en is given twice the gate area that its net reaches
s/(PIN scan_en\n(?:.*\n)*?    ANTENNAGATEAREA )(\S+)/sprintf("%s%.5f", $1, $2 * 2)/e;
# res_valid loses the diffusion area of its output buffer
s/(PIN res_valid\n(?:.*\n)*?)    ANTENNADIFFAREA .*\n/$1/;
# pready, whose net reaches no gate, is given a gate area
s/(PIN pready\n(?:.*\n)*?    USE SIGNAL ;\n)/$1    ANTENNAGATEAREA 0.21320 LAYER Metal3 ;\n/;
# pclk's gate area is given on Metal3, a layer above the one drawn
s/(PIN pclk\n(?:.*\n)*?    ANTENNAGATEAREA \S+ LAYER )Metal2/${1}Metal3/;
