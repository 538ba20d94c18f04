// ------------------------------------------------------------------
// tile_module.vlt
// Tile netlist built once for all eight instances
// ------------------------------------------------------------------
`verilator_config

// Flattening all eight tile netlists into the top costs ten minutes
// of conversion, so the tile is a hierarchical block of its own.
hier_block -module "attn_tile"
