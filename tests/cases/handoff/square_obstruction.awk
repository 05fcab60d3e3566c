# The tile abstract with every obstruction layer blocked over the whole bounding square, notch
# quarter included, as the abstract writer leaves it.
/^ *SIZE / { width = $2; height = $4 }
/^ *OBS *$/ { inside = 1; print; next }
inside && /^ *END *$/ { inside = 0 }
inside && /^ *RECT / {
    if (!done[layer]++) printf "     RECT  0 0 %s %s ;\n", width, height
    next
}
inside && /^ *LAYER / { layer = $2 }
{ print }
