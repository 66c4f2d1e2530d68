# Top routing layers

# The top routes signals up to Metal5 only, so no top signal crosses a partition.
set signal_layers Metal2-Metal5

# Reserve Metal2 for pin access and Metal3 for the grid's via stacks and the cells' own nets.
set routing_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
