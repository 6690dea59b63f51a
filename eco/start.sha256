b3414e0f8770f89db50f3fec0a8c760eac740466fd873800b0690d3cc91baa67  build/flow/eco.def
