# the base revision adds no targets to the limits
