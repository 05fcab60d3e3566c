# The first wire segment of the pll_clk leaf that clocks the rate mux synchronizers, moved by one
# track in y
/^ *- clknet_leaf_2_pll_clk / { in_net = 1 }
in_net && /\+ ROUTED Metal2 \( [0-9]+ [0-9]+ \)/ && !done {
    match($0, /\( [0-9]+ [0-9]+ \)/)
    split(substr($0, RSTART + 2, RLENGTH - 4), point, " ")
    $0 = substr($0, 1, RSTART - 1) "( " point[1] " " point[2] + 420 " )" substr($0, RSTART + RLENGTH)
    done = 1
}
{ print }
