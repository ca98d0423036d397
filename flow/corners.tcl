# From the clock tree on, hold is repaired at the fast corner beside setup at the slow one.
# The fast corner takes the same library releases as the slow one, since SIMPLE_RVT has two.
define_corners slow fast
foreach lib [concat [cell_libs SS] [macro_libs]] { read_liberty -corner slow $lib }
foreach lib [concat [string map {_SS_ _FF_} [cell_libs SS]] [macro_libs]] { read_liberty -corner fast $lib }
