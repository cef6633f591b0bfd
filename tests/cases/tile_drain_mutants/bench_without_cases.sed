s/left = \$urandom_range(BINS - 2, 1);/left = 0;/
s/stall_percent = [^;]*;/stall_percent = 0;/
s/full_percent = [^;]*;/full_percent = 0;/
s/column_group(200);/column_group(199);/
s/while (last \&\& owed_advances() > 3)/while (last \&\& owed_advances() > 0)/
