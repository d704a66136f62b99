# Per-layer wire values at twice those of the PDK's extraction rules, in kilohm and pF per um
array set tech {
    rc,Metal1 {1.3772e-03 3.5760e-04}
    rc,Metal2 {8.8176e-04 3.8444e-04}
    rc,Metal3 {8.8176e-04 4.2772e-04}
    rc,Metal4 {8.8176e-04 3.8408e-04}
    rc,Metal5 {8.8176e-04 4.0922e-04}
    rc,Via1 4.0000e-02
    rc,Via2 4.0000e-02
    rc,Via3 4.0000e-02
    rc,Via4 4.0000e-02
}
