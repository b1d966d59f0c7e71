# no goal of its own: the power goal needs the routed layout, which CI's flow does not reach
