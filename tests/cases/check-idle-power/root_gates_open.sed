# SE of the six root clock gates tied high, so the gates never close
/ICGx[0-9]*_ASAP7_75t_S*L \\u_cg_[a-z]*\.u_icg /,/;/ s/\.SE([^)]*)/.SE(1'b1)/
