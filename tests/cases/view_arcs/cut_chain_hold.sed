# hold checks of chain_in[0] set to zero in the full-mode view
/pin("chain_in\[0\]")/,/setup_rising/ {
  /^ *values(\|^ *"/ s/-\{0,1\}[0-9][0-9.]*/0.0/g
}
