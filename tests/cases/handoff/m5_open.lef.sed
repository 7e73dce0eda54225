# expect cover
# The M5 obstruction taken out, which leaves M5 over the block free to the top
/^  OBS/,/^  END/ {
    /^    LAYER M5 ;/,/^    LAYER M6 ;/ {
        /RECT/d
    }
}
