0d159973c18522151e4bbcbc0dd0439f31c2bdb82383e06018ac7dae00b4adcb  build/pnr/a0/final.def
ae0a9a49df89d7dd34da0b32599e7d87ae1f0d2f5f54f157dbfd9ccbc11efea0  build/pnr/b0/final.def
