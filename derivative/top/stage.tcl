# A stage of the flat block's flow run on the top: the tile's timing views
# are read with the database, so that paths through the tiles are timed.

rename read_db read_db_cells
proc read_db {file} {
  read_db_cells $file
  read_liberty -corner slow $::env(TILE_LIB_SLOW)
  read_liberty -corner fast $::env(TILE_LIB_FAST)
}

source $::env(STAGE)
