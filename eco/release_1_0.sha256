3d4109f895b08062ef496435d745baa5d81b03e95ac3e30234a15bf8bded6248  release 1.0 database, build/orfs/results/asap7/hdmc/eco/6_final.odb
