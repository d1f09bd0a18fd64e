# a wire of a new net drawn across the spare group, which the rule check around the change must report
/^    - eco_smoke_nand /,/;$/{
  /+ ROUTED/a\
      NEW M2 ( 41000 97695 ) ( 44000 97695 )
}
