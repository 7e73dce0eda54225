# expect notch
# An M4 obstruction inside the notch, as an abstract of the whole bounding box would have it
/^  OBS/,/^  END/ {
    /^    LAYER M4 ;/ a\
     RECT  200 200 210 210 ;
}
