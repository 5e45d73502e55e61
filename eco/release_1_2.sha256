# ----------------------------------------------------------------------------
# release_1_2.sha256 : final DEF checksums of release 1.2
# ----------------------------------------------------------------------------
aecb02c52f5cff39c8b8d43b26fc796a2d9323ce8c6311c44db2b3880db6e816  buc_lane
18e12143debd393280efc2568f27a5542f0507b15c77c12b66c20215bfd50b72  buc
