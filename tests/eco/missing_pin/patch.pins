# SDFHx1 has D and no pin named DATA, so the stage must stop before it touches the layout.
input  skid_next     u_ingress.u_skid.skid_data\[13\]$_SDFFE_PP0P_/D
output skid_delayed  u_ingress.u_skid.skid_data\[13\]$_SDFFE_PP0P_/DATA
