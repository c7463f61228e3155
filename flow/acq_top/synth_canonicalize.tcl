# OpenROAD reads no parameters on the instances of a hardened block. Besides
# LANES, the front end leaves the genvar j of the partition's lane loop there.
setparam -unset LANES -unset j t:acq_corr
