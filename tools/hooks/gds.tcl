# the cells stay instances of the kit's layouts and of each block's own GDS
write_gds -tech $::env(KLAYOUT_TECH) -cells $cells -allow_empty $::env(GDS_ALLOW_EMPTY) $build/6_final.gds
