# spare cells left out of the mapping: the router finds no access point on one of their pins in release 2.1's
# wiring (DRT-0073 in the scratch layout)
spare_north_link1_21_aoi22 A1
