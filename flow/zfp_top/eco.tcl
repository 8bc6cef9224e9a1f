# ECO
# Empty until the read-back change lands in the spare room left by the floorplan.
