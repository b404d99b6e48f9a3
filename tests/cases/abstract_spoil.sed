# Cuts the M3 obstruction of an abstract short of the pin edge, for make abstract-match-bad.
/^  OBS/,/^  END/{
  /LAYER M3 ;/{
    n
    s/ 88\.56 ;/ 87.0 ;/
  }
}
