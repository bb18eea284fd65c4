LOCATE COMP "rx0_data_p[0]" SITE "H3";
LOCATE COMP "rx1_data_p[0]" SITE "F2";
LOCATE COMP "rx1_data_p[1]" SITE "F25";
LOCATE COMP "tx0_data_p[0]" SITE "K2";
