# Place-and-route tool options of the back-end stages (see flow/backend.mk)

# The tree builder spends skew on timing unless it is bounded. 25 ps leaves the port registers 19 ps
# of the 44 ps that they may lie from the mean arrival.
PNR_CTS_ARGS := -max_skew 25
