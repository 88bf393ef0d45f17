63912e99c86761b7a59abcc090b042b455c1a8dc9f26349962dd3b56bd8a10f9  release 1.1 database, build/orfs/results/asap7/hdmc/release_1_1/6_final.odb
