# Clock tree options of the router

# Bound the skew that the tree builder spends on data paths. Left free, it
# spread the registers' arrivals over 1.1 ns and put the macro request
# registers of the north bank 0.62 ns after the mean of the port registers,
# past the 0.5 ns that the sign-off allows with macros.
set ::cts_options {-max_skew 0.35 -useful_skew 0.15}
