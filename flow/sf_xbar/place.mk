# placement: the cells spread nearly evenly over the band, since the crossbar's wiring, not its
# cell area, sets its size
export PLACE_DENSITY = 0.50
