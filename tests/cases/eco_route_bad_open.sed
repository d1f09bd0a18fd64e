# the first pin via of a new net taken out, which leaves the net open
/^    - eco_smoke_nand /,/;$/{
  /VIA12$/{
    x
    s/^/x/
    /^x$/{
      x
      d
    }
    x
  }
}
