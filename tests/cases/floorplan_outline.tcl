# the partition's die left at the first plan's slot of 1130 x 866 um
[ord::get_db_block] setDieArea [odb::new_Rect 0 0 1130000 866000]
