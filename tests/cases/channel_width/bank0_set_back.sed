# Bank 0 moved to x = 60 um, which leaves a 77 um channel to the vertical notch edge
s/^\(    - u_bank0 l2_bank + FIXED ( \)[0-9]* /\160000 /
