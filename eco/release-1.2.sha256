# Digests of release 1.2's final layouts, from run release-1.2 (commit 1206a1e, built from a fresh clone)
# Written with sha256sum in that run's build folder; make check-release-layouts compares a rebuild with them
23c395b86af3312071a111ff9de9a07b8cc223d9f13e8c5d7e04604583b81caf  pgv_port/final.def
4f3b09799d09598a7728f069b83328e2c5c70aabff582f5f417d8cdad3a0768a  pgv_port/final.gds
68a953f9f3ec2656c5c1c7e58577c7a2dba361d9d4faf6c176b69d1ccd75c406  ecru_pgv/5_final.def
7478ce67839bed85b91504f1ca5a3dab4e8b02c88052a6f8ddd3ccf7ac0a09e4  ecru_pgv/5_final.gds
